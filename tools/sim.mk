# Simulator runs of the scan and reset benches, as $(call SIM_NETLIST,FILES.f,TOP,PLUSARGS)

SIM_THREADS ?= 2

# Netlists run in four states from X with the kit's cell models, their timing blocks off.
SIM_NETLIST = $(PIN) $(POPPY) sim -nospecify --threads $(SIM_THREADS) -f $(1) --top $(2) $(3)
SIM_RTL = $(PIN) $(POPPY) sim --threads $(SIM_THREADS) -f $(1) --top $(2) $(3)
