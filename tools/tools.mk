# The four tools and their common flags

THREADS ?= 8
CPUS ?= 7-14
PIN := taskset -c $(CPUS) nice

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis, layout and equivalence runs, under the names that the project's make files use
SYNTH_RUN = THREADS=$(THREADS) $(PIN) $(GATESYN)
LAYOUT_RUN = $(PIN) $(LAYPNR) -threads $(THREADS) -no_splash -exit
EQUIV_RUN = THREADS=$(THREADS) GATESYN="$(PIN) $(GATESYN)" EQCHECK="$(PIN) $(EQCHECK)" LAYPNR_RUN="$(LAYOUT_RUN)" tools/eqcheck.sh
