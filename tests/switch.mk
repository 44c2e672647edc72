# Eight RTL rows at the spine under uniform random full load: make switch-sim

include tools/sim.mk

SWITCH_BUILD ?= build/switch
# Every link carries about 0.909, and the lowest of 64 pooled links falls under the mean by
# sampling alone: about 0.009 over four seeds, so eight seeds are pooled by default.
SWITCH_SEEDS ?= 8
SWITCH_CYCLES ?= 50000
SWITCH_JOBS ?= 4
SWITCH_THREADS ?= 1
SWITCH_BUILD_JOBS ?= 4
SWITCH_RTL_DIR ?= rtl
SWITCH_RTL = $(patsubst rtl/%,$(SWITCH_RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SWITCH_BENCH = $(wildcard tb/cells/*.sv) tb/xbar_ref_model.sv tb/xbar_scoreboard.sv tb/xbar_spine_model.sv \
               tests/xbar_switch_tb.sv
SWITCH_SEED_LIST = $(shell seq 1 $(SWITCH_SEEDS))

# Seeds run side by side, SWITCH_JOBS at a time with one simulation thread
# each, and their counts are pooled. Every seed runs to the end before the
# exit status is decided.
.PHONY: switch-sim
switch-sim: $(SWITCH_BUILD)/Vxbar_switch_tb
	rm -f $(SWITCH_BUILD)/seed_*.log $(SWITCH_BUILD)/switch.log
	status=0; \
	seq 1 $(SWITCH_SEEDS) | xargs -P $(SWITCH_JOBS) -I SEED sh -c \
	  '$(PIN) $(SWITCH_BUILD)/Vxbar_switch_tb +period_ns=0.8888 +seed=SEED +cycles=$(SWITCH_CYCLES) $(SWITCH_ARGS) \
	     > $(SWITCH_BUILD)/seed_SEED.log 2>&1 || { echo "seed SEED exited with status $$?"; exit 1; }' || status=1; \
	python3 tests/switch_pool.py --seeds $(SWITCH_SEEDS) $(foreach seed,$(SWITCH_SEED_LIST),$(SWITCH_BUILD)/seed_$(seed).log) \
	  > $(SWITCH_BUILD)/switch.log || status=1; \
	cat $(SWITCH_BUILD)/switch.log; exit $$status
	awk '$$1 == "FIGURE" && $$2 == "switch_output_link_rate_min" { found = 1; if ($$3 < 0.9) { print "switch_output_link_rate_min " $$3 " is under 0.9"; exit 1 } } END { if (!found) exit 1 }' $(SWITCH_BUILD)/switch.log

# The file list is kept, so that another SWITCH_RTL_DIR rebuilds the bench
$(SWITCH_BUILD)/sources.txt: FORCE
	mkdir -p $(@D)
	echo $(SWITCH_RTL) $(SWITCH_BENCH) | tr ' ' '\n' > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SWITCH_BUILD)/Vxbar_switch_tb: $(SWITCH_RTL) $(SWITCH_BENCH) $(SWITCH_BUILD)/sources.txt
	$(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal --threads $(SWITCH_THREADS) -j $(SWITCH_BUILD_JOBS) \
	  --top-module xbar_switch_tb -Mdir $(SWITCH_BUILD) $(SWITCH_RTL) $(SWITCH_BENCH)
