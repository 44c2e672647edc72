# Eight RTL rows at the spine under uniform random full load: make switch-sim

SWITCH_BUILD ?= build/switch
SWITCH_THREADS ?= 4
SWITCH_RTL_DIR ?= rtl
SWITCH_RTL = $(patsubst rtl/%,$(SWITCH_RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SWITCH_BENCH = $(wildcard tb/cells/*.sv) tb/xbar_ref_model.sv tb/xbar_scoreboard.sv tb/xbar_spine_model.sv \
               tests/xbar_switch_tb.sv

.PHONY: switch-sim
switch-sim: $(SWITCH_BUILD)/Vxbar_switch_tb
	$(SWITCH_BUILD)/Vxbar_switch_tb +period_ns=0.8888 $(SWITCH_ARGS) | tee $(SWITCH_BUILD)/switch.log
	grep -q "^BENCH PASS" $(SWITCH_BUILD)/switch.log
	awk '$$1 == "FIGURE" && $$2 == "switch_output_link_rate_min" { found = 1; if ($$3 < 0.9) { print "switch_output_link_rate_min " $$3 " is under 0.9"; exit 1 } } END { if (!found) exit 1 }' $(SWITCH_BUILD)/switch.log

$(SWITCH_BUILD)/Vxbar_switch_tb: $(SWITCH_RTL) $(SWITCH_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --threads $(SWITCH_THREADS) -j $(SWITCH_THREADS) \
	  --top-module xbar_switch_tb -Mdir $(SWITCH_BUILD) $(SWITCH_RTL) $(SWITCH_BENCH)
