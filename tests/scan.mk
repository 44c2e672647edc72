# Scan chain description and rules, scan simulation of the netlists, reset simulation of the RTL

include tools/sim.mk

SCAN_DIR ?= build/scansim
SCAN_STAGE ?= routed
# the row's last stage is the ECO on its routed database
SCAN_ROW_STAGE ?= final
SCAN_CHAIN_LIMIT := 400
SCAN_TILE := xbar_tile
SCAN_ROW := xbar_row
SCAN_ROW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: scan_checks scan_chains scan_rules scan_rules_bad scan_sim scan_sim_tile scan_sim_row scan_sim_bad
.PHONY: reset_sim reset_sim_bad strap_sim_bad

scan_checks: scan_rules scan_rules_bad scan_sim scan_sim_bad reset_sim reset_sim_bad strap_sim_bad

# chains of a saved stage, traced in its database, and its netlist
$(SCAN_DIR)/%/trace.csv: build/%.odb scripts/chain_report.tcl
	@mkdir -p $(@D)
	DB=$< OUT=$@ $(LAYOUT_RUN) scripts/chain_report.tcl > $(@D)/trace.log 2>&1

$(SCAN_DIR)/%/netlist.v: build/%.odb scripts/scan_sim_netlist.tcl
	@mkdir -p $(@D)
	DB=$< OUT=$@ $(LAYOUT_RUN) scripts/scan_sim_netlist.tcl > $(@D)/netlist.log 2>&1

# Chain description of each level from its stitched database. The row's takes the tile's
# chains through each tile instance.
scan_chains: $(SCAN_DIR)/$(SCAN_TILE)/chains.csv $(SCAN_DIR)/$(SCAN_ROW)/chains.csv

$(SCAN_DIR)/$(SCAN_TILE)/chains.csv: $(SCAN_DIR)/$(SCAN_TILE)/stitched/trace.csv scripts/chain_report.py
	python3 scripts/chain_report.py describe --design $(SCAN_TILE) --trace $< --csv $@ --text $(@D)/chains.txt

$(SCAN_DIR)/$(SCAN_ROW)/chains.csv: $(SCAN_DIR)/$(SCAN_ROW)/stitched/trace.csv $(SCAN_DIR)/$(SCAN_TILE)/chains.csv scripts/chain_report.py
	python3 scripts/chain_report.py describe --design $(SCAN_ROW) --trace $< --tile $(SCAN_DIR)/$(SCAN_TILE)/chains.csv --csv $@ --text $(@D)/chains.txt

scan_rules: scan_chains
	python3 scripts/chain_report.py rules --limit $(SCAN_CHAIN_LIMIT) $(SCAN_DIR)/$(SCAN_TILE)/chains.csv
	python3 scripts/chain_report.py rules --limit $(SCAN_CHAIN_LIMIT) $(SCAN_DIR)/$(SCAN_ROW)/chains.csv

# The rules must fail on a chain of 401 flops, a group crossing without a lockup latch and
# a register left off the chains without a reason.
scan_rules_bad:
	@mkdir -p $(SCAN_DIR)
	! python3 scripts/chain_report.py rules --limit $(SCAN_CHAIN_LIMIT) tests/cases/scan_chains_bad.csv > $(SCAN_DIR)/rules_bad.log
	grep -q "FAULT chain 0 holds 401 flops" $(SCAN_DIR)/rules_bad.log
	grep -q "FAULT chain 1 crosses from group 0 to 1 .* without a lockup latch" $(SCAN_DIR)/rules_bad.log
	grep -q "FAULT register .* has no reason" $(SCAN_DIR)/rules_bad.log

# Scan simulation of the netlists of SCAN_STAGE (routed) and SCAN_ROW_STAGE (final) by default
SCAN_TILE_SIM := $(SCAN_DIR)/$(SCAN_TILE)/$(SCAN_STAGE)
SCAN_ROW_SIM := $(SCAN_DIR)/$(SCAN_ROW)/$(SCAN_ROW_STAGE)
SCAN_CELLS := $(SCAN_DIR)/cells.v

$(SCAN_CELLS): scripts/scan_sim.py
	@mkdir -p $(@D)
	python3 scripts/scan_sim.py cells $@

$(SCAN_TILE_SIM)/chains.csv: $(SCAN_TILE_SIM)/trace.csv scripts/chain_report.py
	python3 scripts/chain_report.py describe --design $(SCAN_TILE) --trace $< --csv $@ --text $(@D)/chains.txt

$(SCAN_ROW_SIM)/chains.csv: $(SCAN_ROW_SIM)/trace.csv $(SCAN_TILE_SIM)/chains.csv scripts/chain_report.py
	python3 scripts/chain_report.py describe --design $(SCAN_ROW) --trace $< --tile $(SCAN_TILE_SIM)/chains.csv --csv $@ --text $(@D)/chains.txt

$(SCAN_TILE_SIM)/scan_dut.sv: $(SCAN_TILE_SIM)/chains.csv $(SCAN_TILE_SIM)/netlist.v scripts/scan_sim.py
	python3 scripts/scan_sim.py bench --chains $< --netlist $(@D)/netlist.v --top $(SCAN_TILE) --tile-clock clk --out $@

$(SCAN_ROW_SIM)/scan_dut.sv: $(SCAN_ROW_SIM)/chains.csv $(SCAN_ROW_SIM)/netlist.v scripts/scan_sim.py
	python3 scripts/scan_sim.py bench --chains $< --netlist $(@D)/netlist.v --top $(SCAN_ROW) --out $@

$(SCAN_TILE_SIM)/files.f: $(SCAN_CELLS) $(SCAN_TILE_SIM)/netlist.v $(SCAN_TILE_SIM)/scan_dut.sv tests/scan/scan_tb.sv
	printf '%s\n' $^ > $@

$(SCAN_ROW_SIM)/files.f: $(SCAN_CELLS) $(SCAN_TILE_SIM)/netlist.v $(SCAN_ROW_SIM)/netlist.v $(SCAN_ROW_SIM)/scan_dut.sv tests/scan/scan_tb.sv
	printf '%s\n' $^ > $@

scan_sim: scan_sim_tile scan_sim_row

scan_sim_tile: $(SCAN_TILE_SIM)/files.f
	$(call SIM_NETLIST,$<,scan_tb) > $(SCAN_TILE_SIM)/sim.log 2>&1 || { tail -20 $(SCAN_TILE_SIM)/sim.log; exit 1; }
	grep "^scan" $(SCAN_TILE_SIM)/sim.log
	grep -q "^SCAN PASS" $(SCAN_TILE_SIM)/sim.log

scan_sim_row: $(SCAN_ROW_SIM)/files.f
	$(call SIM_NETLIST,$<,scan_tb) > $(SCAN_ROW_SIM)/sim.log 2>&1 || { tail -20 $(SCAN_ROW_SIM)/sim.log; exit 1; }
	grep "^scan" $(SCAN_ROW_SIM)/sim.log
	grep -q "^SCAN PASS" $(SCAN_ROW_SIM)/sim.log

# The simulation must fail on a tile netlist with one chain link open, and on the row when
# the tester drops scan_en one cycle late.
SCAN_CUT_CHAIN := 3
SCAN_CUT_FLOP := 100

$(SCAN_TILE_SIM)/cut/netlist.v: $(SCAN_TILE_SIM)/chains.csv $(SCAN_TILE_SIM)/netlist.v scripts/scan_sim.py
	@mkdir -p $(@D)
	python3 scripts/scan_sim.py cut --chains $< --netlist $(SCAN_TILE_SIM)/netlist.v \
	  --chain $(SCAN_CUT_CHAIN) --position $(SCAN_CUT_FLOP) --out $@

$(SCAN_TILE_SIM)/cut/files.f: $(SCAN_CELLS) $(SCAN_TILE_SIM)/cut/netlist.v $(SCAN_TILE_SIM)/scan_dut.sv tests/scan/scan_tb.sv
	printf '%s\n' $^ > $@

scan_sim_bad: $(SCAN_TILE_SIM)/cut/files.f $(SCAN_ROW_SIM)/files.f
	! $(call SIM_NETLIST,$<,scan_tb) > $(SCAN_TILE_SIM)/cut/sim.log 2>&1
	grep -q "^FAULT chain $(SCAN_CUT_CHAIN): scan_out" $(SCAN_TILE_SIM)/cut/sim.log
	! $(call SIM_NETLIST,$(SCAN_ROW_SIM)/files.f,scan_tb,+enable_late) > $(SCAN_ROW_SIM)/sim_late.log 2>&1
	grep -q "^FAULT chain .* scan enable 1 at the cycle .* expected 0" $(SCAN_ROW_SIM)/sim_late.log

# Four-state reset of the row RTL
RESET_DIR := $(SCAN_DIR)/reset
RESET_BENCH := $(wildcard tb/cells/*.sv) tests/scan/reset_tb.sv

$(RESET_DIR)/files.f: $(SCAN_ROW_RTL) $(RESET_BENCH)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

reset_sim: $(RESET_DIR)/files.f
	$(call SIM_RTL,$<,reset_tb) > $(RESET_DIR)/sim.log 2>&1 || { tail -20 $(RESET_DIR)/sim.log; exit 1; }
	grep "^reset" $(RESET_DIR)/sim.log
	grep -q "^RESET PASS" $(RESET_DIR)/sim.log
	grep -q "^reset: COUNT_CTRL reads 00000000" $(RESET_DIR)/sim.log

# The reset simulation must fail on a copy of the RTL where one register loses its reset,
# the APB read data in the pclk domain or the valid bit of a spine channel stage in the clk
# domain.
RESET_CASES := apb_slave channel_stage

$(RESET_DIR)/%/files.f: tests/cases/scan_reset_%.sed $(SCAN_ROW_RTL) $(RESET_BENCH)
	@mkdir -p $(@D)
	sed -f $< rtl/xbar_$*.sv > $(@D)/xbar_$*.sv
	! cmp -s rtl/xbar_$*.sv $(@D)/xbar_$*.sv
	printf '%s\n' $(patsubst rtl/xbar_$*.sv,$(@D)/xbar_$*.sv,$(SCAN_ROW_RTL)) $(RESET_BENCH) > $@

reset_sim_bad: $(foreach case,$(RESET_CASES),$(RESET_DIR)/$(case)/files.f) $(RESET_DIR)/copy0_no_reset/files.f
	for case in $(RESET_CASES); do \
	  ! $(call SIM_RTL,$(RESET_DIR)/$$case/files.f,reset_tb) > $(RESET_DIR)/$$case/sim.log 2>&1 || exit 1; \
	  grep -q "^FAULT" $(RESET_DIR)/$$case/sim.log || exit 1; \
	done
	! $(call SIM_RTL,$(RESET_DIR)/copy0_no_reset/files.f,reset_tb) > $(RESET_DIR)/copy0_no_reset/sim.log 2>&1
	grep -m2 "^FAULT" $(RESET_DIR)/copy0_no_reset/sim.log
	grep -q "^FAULT read of COUNT_CTRL" $(RESET_DIR)/copy0_no_reset/sim.log

# and on a copy whose tile 0 copy of FREEZE (the one that COUNT_CTRL reads) has no reset
$(RESET_DIR)/copy0_no_reset/files.f: tests/cases/eco_freeze_mutants.py $(SCAN_ROW_RTL) $(RESET_BENCH)
	@mkdir -p $(@D)
	python3 tests/cases/eco_freeze_mutants.py rtl/xbar_regfile.sv $(@D) copy0_no_reset
	printf '%s\n' $(patsubst rtl/xbar_regfile.sv,$(@D)/xbar_regfile.sv,$(SCAN_ROW_RTL)) $(RESET_BENCH) > $@
	grep -qx "$(@D)/xbar_regfile.sv" $@

# The row's strap assertion must stop the reset bench once row_id changes out of reset.
strap_sim_bad: $(RESET_DIR)/files.f
	! $(call SIM_RTL,$<,reset_tb,+strap_change) > $(RESET_DIR)/strap_change.log 2>&1
	grep -q "row_id changed from 5 to 2 while the row is out of reset" $(RESET_DIR)/strap_change.log

# Activity dump of the shift on each level's netlist, for the shift-mode IR drop. The run ends
# with the dump, so the log holds no verdict, only the mismatches found up to then.
SCAN_DUMP_CYCLES ?= 32
SCAN_DUMP_BENCH := tests/scan/scan_dump.sv

.PHONY: scan_dump scan_dump_tile scan_dump_row
scan_dump: scan_dump_tile scan_dump_row
scan_dump_tile: $(SCAN_TILE_SIM)/shift.vcd
scan_dump_row: $(SCAN_ROW_SIM)/shift.vcd

SCAN_DUMP_SIM = $(call SIM_NETLIST,$(1),scan_tb --top scan_dump,+shift_dump=$(2) +shift_dump_cycles=$(SCAN_DUMP_CYCLES)) \
  > $(dir $(2))dump.log 2>&1 || { tail -20 $(dir $(2))dump.log; rm -f $(2); exit 1; }; \
  ! grep "^FAULT" $(dir $(2))dump.log || { rm -f $(2); exit 1; }; \
  grep "^scan dump" $(dir $(2))dump.log || { rm -f $(2); exit 1; }

$(SCAN_TILE_SIM)/dump.f $(SCAN_ROW_SIM)/dump.f: %/dump.f: %/files.f $(SCAN_DUMP_BENCH)
	cat $< > $@
	echo $(SCAN_DUMP_BENCH) >> $@

$(SCAN_TILE_SIM)/shift.vcd $(SCAN_ROW_SIM)/shift.vcd: %/shift.vcd: %/dump.f
	rm -f $@
	$(call SCAN_DUMP_SIM,$<,$@)
