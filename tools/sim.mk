# Simulator calls: the scan and reset benches as $(call SIM_NETLIST,FILES.f,TOP,PLUSARGS), the switch bench as a compiled program

SIM_THREADS ?= 2

# Netlists run in four states from X with the kit's cell models, their timing blocks off.
SIM_NETLIST = $(PIN) $(POPPY) sim -nospecify --threads $(SIM_THREADS) -f $(1) --top $(2) $(3)
SIM_RTL = $(PIN) $(POPPY) sim --threads $(SIM_THREADS) -f $(1) --top $(2) $(3)

# Verilator's options and C++ harnesses, compiled to a program of the bench
SIM_VERILATE = $(PIN) $(POPPY) verilate
