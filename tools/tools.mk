# The four tools and their common flags

THREADS ?= 8
CPUS ?= 7-14
PIN := taskset -c $(CPUS) nice

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

GATESYN_RUN = THREADS=$(THREADS) $(PIN) $(GATESYN)
LAYPNR_RUN = $(PIN) $(LAYPNR) -threads $(THREADS) -no_splash -exit
EQCHECK_RUN = THREADS=$(THREADS) GATESYN="$(PIN) $(GATESYN)" EQCHECK="$(PIN) $(EQCHECK)" LAYPNR_RUN="$(LAYPNR_RUN)" tools/eqcheck.sh
