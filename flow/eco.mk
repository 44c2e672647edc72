# Counter freeze ECO (release 1.1) on the 1.0 row: the patched sources in a copy, the patched
# row top's synthesis, and the lint of the patched RTL. The Makefile no longer includes this
# file, since the row is laid out from RTL that holds the freeze; it runs at the commit that the
# README names for release 1.1.

ECO := count_freeze
ECO_DIR := build/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco_sources eco_lint eco_synth eco_cones eco_global

# Content stamps, as the release's stages have them: a stage reruns when its inputs' content
# changes, not their dates
ECO_INPUTS_synth = $(ECO_SRC)/design.json $(ECO_PATCHES) $(wildcard rtl/*.sv) tools/synth_row.tcl flow/settings.tcl $(ROW_SDC_FILES) $(ROW_VIEWS)/$(TILE)_SS.lib
ECO_INPUTS_cones = $(ECO_DIR)/synth.v $(ROW_DIR)/synth.v $(ROW_DIR)/final.def scripts/eco_cones.py
ECO_INPUTS_global = $(ECO_DIR)/edit.tcl $(ROW_DIR)/final.odb flow/row/eco_freeze.tcl tools/hooks/eco_freeze.tcl $(ROW_COMMON) $(ROW_SDC_FILES)
ECO_INPUTS_route = $(ECO_DIR)/eco_global.odb flow/row/eco_freeze_route.tcl tools/hooks/eco_freeze_route.tcl tools/hooks/eco_freeze_routed.tcl tools/hooks/extract.tcl $(ROW_COMMON) $(ROW_SDC_FILES)
ECO_INPUTS_mend = $(ECO_DIR)/eco_routed.odb $(ECO_DIR)/cones.json flow/row/eco_freeze_mend.tcl tools/hooks/eco_freeze_mend.tcl tools/hooks/extract.tcl $(ROW_COMMON) $(ROW_SDC_FILES)
ECO_INPUTS_gds = $(ECO_DIR)/final.def $(TILE_DIR)/final.gds scripts/gds_merge.py

$(ECO_DIR)/stamps/%.sum: $$(ECO_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(ECO_INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco_sources: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) scripts/eco_sources.py design.json $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv)
	python3 scripts/eco_sources.py --patches eco/$(ECO) --out $(ECO_SRC)

# Lint of the patched RTL, as synthesis reads it
eco_lint: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory eco_lint_run

.PHONY: eco_lint_run
eco_lint_run:
	@mkdir -p $(ECO_DIR)
	$(PIN) yosys -q -l $(ECO_DIR)/lint.log -p "read_slang --top $(ROW) $(wildcard $(ECO_SRC)/tb/cells/*.sv) $(ECO_RTL); hierarchy -check -top $(ROW)"

eco_synth: $(ECO_DIR)/synth.v

# the release's synthesis script and settings on the patched row top
$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth.sum
	@mkdir -p $(@D) $(dir $(ROW_RUN_LOG))
	RUN_LOG=$(ROW_RUN_LOG) $(SYNTH_RUN) tools/synth_row.tcl $(ROW) $(ECO_DIR) $(ROW_SYNTH_SDC) $(ROW_VIEWS)/$(TILE)_SS.lib $(ECO_RTL) > $(ECO_DIR)/synth.log 2>&1

# The patched netlist against the released one, cone by cone: the structurally changed cones
# proved equal or not by SAT, and the edit for the layout, which takes released nets of equal
# structure as they are, and released nets of equal function (proposed by simulation, proved
# by SAT) where a new cone reaches them
ECO_LIBS = $(foreach group,SEQ INVBUF AO OA SIMPLE,$(foreach flavour,R L SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_2*.lib*)))

eco_cones: $(ECO_DIR)/edit.tcl

$(ECO_DIR)/cones.json: $(ECO_DIR)/edit.tcl

$(ECO_DIR)/edit.tcl: $(ECO_DIR)/stamps/cones.sum
	python3 scripts/eco_cones.py --old $(ROW_DIR)/synth.v --new $(ECO_DIR)/synth.v $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	  --block-lib $(ROW_VIEWS)/$(TILE)_SS.lib --out $(ECO_DIR)/cones.json --prove $(ECO_DIR)/prove --reuse $(ROW_DIR)/final.def --match $(ECO_DIR)/match --tcl $@.new > $(ECO_DIR)/cones.log
	mv $@.new $@
	cat $(ECO_DIR)/cones.log

# The ECO's layout on the released row's final database, to global route
eco_global: $(ECO_DIR)/eco_global.odb

$(ECO_DIR)/eco_global.odb: $(ECO_DIR)/stamps/global.sum
	ECO_DIR=$(ECO_DIR) $(ROW_STAGE) flow/row/eco_freeze.tcl > $(ECO_DIR)/eco_global.log 2>&1

# Detailed routing of the changed nets and repair of the ECO's cells on extracted wires
.PHONY: eco_route eco_mend eco_gds eco_layout
eco_route: $(ECO_DIR)/eco_routed.odb

$(ECO_DIR)/eco_routed.odb: $(ECO_DIR)/stamps/route.sum
	ECO_DIR=$(ECO_DIR) $(ROW_STAGE) flow/row/eco_freeze_route.tcl > $(ECO_DIR)/eco_route.log 2>&1

# Mending of the router's last markers and slew misses on the routed database, fillers, and the
# ECO row's final database and DEF
eco_mend: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/mend.sum
	ECO_DIR=$(ECO_DIR) $(ROW_STAGE) flow/row/eco_freeze_mend.tcl > $(ECO_DIR)/eco_mend.log 2>&1

# GDS of the ECO row with the cells' layouts and the tile's GDS in each tile
eco_gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.def: $(ECO_DIR)/final.odb

$(ROW_DIR)/final.def: $(ROW_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/gds.sum
	$(GDS_MERGE) $(foreach lef,$(KIT_LEFS) $(ROW_VIEWS)/$(TILE).lef,--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS) $(TILE_DIR)/final.gds,--gds $(gds)) \
	  --top $(ROW) $(ECO_DIR)/final.def $@ > $(ECO_DIR)/gds.log 2>&1

eco_layout: eco_gds

# The cone proof seen to fail: one gate in the cone of a register that the patch leaves alone
# turns from AND to OR in a copy of the patched netlist, and that register must be listed
.PHONY: eco_cones_bad
ECO_BAD_REGISTER := u_credit_stage.credit_q[0]
eco_cones_bad: $(ECO_DIR)/synth.v $(ROW_DIR)/synth.v scripts/eco_cones.py tests/cases/eco_cones_flip.py
	@mkdir -p $(ECO_DIR)/cones_bad
	python3 tests/cases/eco_cones_flip.py $(ECO_DIR)/synth.v $(ECO_DIR)/cones_bad/flipped.v '$(ECO_BAD_REGISTER)'
	python3 scripts/eco_cones.py --old $(ROW_DIR)/synth.v --new $(ECO_DIR)/cones_bad/flipped.v $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	  --block-lib $(ROW_VIEWS)/$(TILE)_SS.lib --out $(ECO_DIR)/cones_bad/cones.json --prove $(ECO_DIR)/cones_bad > $(ECO_DIR)/cones_bad/cones.log
	cat $(ECO_DIR)/cones_bad/cones.log
	python3 -c 'import json, sys; changed = json.load(open("$(ECO_DIR)/cones_bad/cones.json"))["changed"]; \
	  sys.exit(0 if "register:$(ECO_BAD_REGISTER)" in changed and len(changed) == 515 else "eco_cones_bad: the flipped cone was not found")'
	@echo "eco_cones_bad: the proof lists the flipped register"

# The four-state reset simulation on the patched RTL, which reads the ID of version 1.1, then
# COUNT_CTRL and tile 0's counters (all 0 after the core reset)
.PHONY: eco_reset_sim eco_reset_sim_bad
ECO_RESET_DIR := $(ECO_DIR)/reset
ECO_RESET_RUN := +id=58420101 +count_ctrl
$(ECO_RESET_DIR)/files.f: $(ECO_SRC)/design.json tests/scan/reset_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(wildcard $(ECO_SRC)/tb/cells/*.sv) $(ECO_RTL) tests/scan/reset_tb.sv > $@

eco_reset_sim: $(ECO_RESET_DIR)/files.f
	$(call SIM_RTL,$<,reset_tb,$(ECO_RESET_RUN)) > $(ECO_RESET_DIR)/sim.log 2>&1 || { tail -20 $(ECO_RESET_DIR)/sim.log; exit 1; }
	grep "^reset" $(ECO_RESET_DIR)/sim.log
	grep -q "^RESET PASS" $(ECO_RESET_DIR)/sim.log
	grep -q "^reset: COUNT_CTRL reads 00000000" $(ECO_RESET_DIR)/sim.log

# It must fail on a copy of the patched RTL whose tile 0 copy of FREEZE (the one that COUNT_CTRL
# reads) has no reset
eco_reset_sim_bad: $(ECO_RESET_DIR)/files.f tests/cases/eco_freeze_mutants.py
	@mkdir -p $(ECO_RESET_DIR)/copy0_no_reset
	python3 tests/cases/eco_freeze_mutants.py $(ECO_SRC)/rtl/xbar_regfile.sv $(ECO_RESET_DIR)/copy0_no_reset copy0_no_reset
	sed "s#^$(ECO_SRC)/rtl/xbar_regfile.sv\$$#$(ECO_RESET_DIR)/copy0_no_reset/xbar_regfile.sv#" $< > $(ECO_RESET_DIR)/copy0_no_reset/files.f
	grep -qx "$(ECO_RESET_DIR)/copy0_no_reset/xbar_regfile.sv" $(ECO_RESET_DIR)/copy0_no_reset/files.f
	! $(call SIM_RTL,$(ECO_RESET_DIR)/copy0_no_reset/files.f,reset_tb,$(ECO_RESET_RUN)) > $(ECO_RESET_DIR)/copy0_no_reset/sim.log 2>&1
	grep -m2 "^FAULT" $(ECO_RESET_DIR)/copy0_no_reset/sim.log
	grep -q "^FAULT read of COUNT_CTRL" $(ECO_RESET_DIR)/copy0_no_reset/sim.log

# The [frozen] table of the ECO's sign-off configuration, generated from the released and the
# ECO's DEF (the removed start cells and the added flops are its exceptions)
.PHONY: eco_frozen
ECO_FROZEN := signoff/xbar_row_freeze.frozen.toml
eco_frozen: $(ECO_DIR)/final.def $(ROW_DIR)/final.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --start $(ROW_DIR)/final.def --final $(ECO_DIR)/final.def \
	  --start-db $(ROW_DIR)/final.def --out $(ECO_FROZEN) --new-cells $(ECO_DIR)/new_cells.txt

# Picture of the ECO row's west end and tile 0, the new cells highlighted
.PHONY: eco_picture
eco_picture: eco_frozen
	VIEWS=$(ROW_VIEWS) DEF=$(ECO_DIR)/final.def NEW_CELLS=$(ECO_DIR)/new_cells.txt IMAGE=$(ECO_DIR)/west_end \
	  QT_QPA_PLATFORM=offscreen $(PIN) openroad -gui -no_splash -exit flow/row/eco_picture.tcl > $(ECO_DIR)/picture.log 2>&1

# The net matching's proof seen to refuse: with four random values a leaf, the simulation
# proposes pairs of nets whose functions differ, and the proof must refuse some of them in its
# first round (three rounds are given, which need not settle: the run may then stop)
.PHONY: eco_match_bad
eco_match_bad: $(ECO_DIR)/synth.v $(ROW_DIR)/synth.v $(ROW_DIR)/final.def scripts/eco_cones.py
	@mkdir -p $(ECO_DIR)/match_bad
	python3 scripts/eco_cones.py --old $(ROW_DIR)/synth.v --new $(ECO_DIR)/synth.v $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	  --block-lib $(ROW_VIEWS)/$(TILE)_SS.lib --out $(ECO_DIR)/match_bad/cones.json --prove $(ECO_DIR)/match_bad/prove \
	  --reuse $(ROW_DIR)/final.def --match $(ECO_DIR)/match_bad/pairs --match-bits 4 --match-rounds 3 > $(ECO_DIR)/match_bad/cones.log 2>&1; \
	  echo "eco_cones exit $$?" >> $(ECO_DIR)/match_bad/cones.log
	cat $(ECO_DIR)/match_bad/cones.log
	python3 -c 'import re, sys; text = open("$(ECO_DIR)/match_bad/cones.log").read(); \
	  found = re.search(r"(\d+) of (\d+) net pairs proven equal, (\d+) not", text); \
	  sys.exit(0 if found and int(found.group(3)) > 0 else "eco_match_bad: the proof refused no pair")'
	@echo "eco_match_bad: the proof refuses the pairs that the short simulation proposed wrongly"

# The project's own checks on the ECO row, as on the release's row: clock skew, SLVT share,
# hold-cell area, channels, flat timing in each mode and corner (from the ECO configuration's
# sign-off run), the pin order of its DEF, the chain rules and the scan simulation of its
# netlist with the stagger, and the shift-mode IR drop from that simulation's dump. The tile is
# the release's.
ECO_CHECKS_DIR := $(CHECKS_DIR)/$(ROW)_freeze
ECO_CHECK = TOP=$(ROW) RESULTS=$(ECO_DIR) VIEWS=$(ROW_VIEWS) OUT=$(ECO_CHECKS_DIR) $(LAYOUT_RUN)
ECO_SIGNOFF_DIR := build/signoff/$(ROW)_freeze
ECO_SCAN_SIM := $(SCAN_DIR)/eco/$(ECO)/final

.PHONY: eco_checks eco_check_skew eco_check_slvt eco_check_hold_buffers eco_check_channels
.PHONY: eco_check_flat_timing eco_check_pin_order eco_scan_checks eco_check_ir_shift

eco_checks: eco_check_skew eco_check_slvt eco_check_hold_buffers eco_check_channels eco_check_flat_timing \
  eco_check_pin_order eco_scan_checks eco_check_ir_shift

eco_check_skew: eco_check_skew_func eco_check_skew_shift

# skew on the sign-off run's slow-corner parasitics, which the flow's extraction refuses to
# write while the router's markers stay
eco_check_skew_%:
	$(call RUN_CHECK,skew_$(ROW)_freeze_$*,STAGE=final MODE=$* SDC=constraints/$(ROW)_$*.sdc SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef $(ECO_CHECK) scripts/check_skew.tcl)

eco_check_slvt:
	$(call RUN_CHECK,slvt_$(ROW)_freeze,python3 -B scripts/check_slvt.py $(ECO_DIR)/final.def $(TILE_DIR)/$(CHECK_STAGE).def)

eco_check_hold_buffers:
	$(call RUN_CHECK,hold_buffers_$(ROW)_freeze,python3 -B scripts/check_hold_buffers.py $(ECO_DIR)/final.def $(TILE_DIR)/$(CHECK_STAGE).def $(CHECK_LEFS))

eco_check_channels:
	$(call RUN_CHECK,channels_$(ROW)_freeze,STAGE=final SDC=$(ROW_SDC) $(ECO_CHECK) scripts/check_channels.tcl)

eco_check_flat_timing: $(foreach mode,func shift capture,$(foreach corner,SS FF,eco_check_flat_timing_$(mode)_$(corner)))

eco_check_flat_timing_%:
	$(call RUN_CHECK,flat_timing_$(ROW)_freeze_$*,MODE=$(call MODE_OF,$*) CORNER=$(call CORNER_OF,$*) SDC=constraints/$(ROW)_$(call MODE_OF,$*).sdc \
	  ROW_NETLIST=$(ECO_SIGNOFF_DIR)/layout/final.v ROW_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$(call CORNER_OF,$*).spef \
	  ROW_EFFECTIVE_SDC=$(ECO_SIGNOFF_DIR)/timing/$(call MODE_OF,$*)/$(call CORNER_OF,$*)/effective.sdc \
	  $(ECO_CHECK) scripts/check_flat_timing.tcl)

eco_check_pin_order: $(ECO_DIR)/final.def
	python3 scripts/check_pin_order.py $(ECO_DIR)/final.def tests/fixtures/spine_pin_order.csv

# chains traced in the ECO row's final database, their rules, and the scan simulation and shift
# dump of its netlist, through the scan rules of tests/scan.mk with the ECO's folder
eco_scan_checks: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory SCAN_ROW_SIM=$(ECO_SCAN_SIM) $(ECO_SCAN_SIM)/chains.csv
	python3 scripts/chain_report.py rules --limit $(SCAN_CHAIN_LIMIT) $(ECO_SCAN_SIM)/chains.csv
	$(MAKE) --no-print-directory SCAN_ROW_SIM=$(ECO_SCAN_SIM) scan_sim_row

eco_check_ir_shift: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory SCAN_ROW_SIM=$(ECO_SCAN_SIM) CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  IR_ROW_RESULTS=$(ECO_DIR) IR_ROW_STAGE=final IR_ROW_DUMP=$(ECO_SCAN_SIM)/shift.vcd \
	  IR_ROW_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef check_ir_shift

# The review's assertions on the patched RTL (the copies of FREEZE equal at every edge, a frozen
# counter held unless written) in the bench's freeze test, passing on the patched RTL and seen
# to fail on two broken copies: tile 3's copy never written, and tile 5's flits not gated
.PHONY: eco_freeze_asserts
ECO_ASSERT_DIR := $(ECO_DIR)/asserts
ECO_ASSERT_RUN = +test=registers +then=freeze +period_ns=0.8888
ECO_ASSERT_CASES := copy_unwritten flits_ungated
ECO_ASSERT_SED_copy_unwritten := s/end else if (write_ctrl) begin/end else if (write_ctrl \&\& c != 3) begin/
ECO_ASSERT_NAME_copy_unwritten := freeze_copies_equal
ECO_ASSERT_SED_flits_ungated := s/\& {2{~freeze_q}};/\& {2{~freeze_q | (c == 5)}};/
ECO_ASSERT_NAME_flits_ungated := frozen_count_holds

eco_freeze_asserts: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_ASSERT_DIR)
	python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(ECO_ASSERT_DIR)/files.f
	$(call SIM_RTL,$(ECO_ASSERT_DIR)/files.f,xbar_row_tb,$(ECO_ASSERT_RUN)) > $(ECO_ASSERT_DIR)/patched.log 2>&1 || { tail -20 $(ECO_ASSERT_DIR)/patched.log; exit 1; }
	grep -q "^BENCH PASS" $(ECO_ASSERT_DIR)/patched.log && ! grep -q "^BENCH FAIL" $(ECO_ASSERT_DIR)/patched.log
	@for case in $(ECO_ASSERT_CASES); do \
	  mkdir -p $(ECO_ASSERT_DIR)/$$case; \
	  if [ $$case = copy_unwritten ]; then expr='$(ECO_ASSERT_SED_copy_unwritten)'; name=$(ECO_ASSERT_NAME_copy_unwritten); \
	  else expr='$(ECO_ASSERT_SED_flits_ungated)'; name=$(ECO_ASSERT_NAME_flits_ungated); fi; \
	  sed "$$expr" $(ECO_SRC)/rtl/xbar_regfile.sv > $(ECO_ASSERT_DIR)/$$case/xbar_regfile.sv; \
	  ! cmp -s $(ECO_SRC)/rtl/xbar_regfile.sv $(ECO_ASSERT_DIR)/$$case/xbar_regfile.sv || { echo "eco_freeze_asserts: $$case changed nothing"; exit 1; }; \
	  sed "s#$(ECO_SRC)/rtl/xbar_regfile.sv#$(ECO_ASSERT_DIR)/$$case/xbar_regfile.sv#" $(ECO_ASSERT_DIR)/files.f > $(ECO_ASSERT_DIR)/$$case/files.f; \
	  line=$$(grep -n "$$name:" $(ECO_ASSERT_DIR)/$$case/xbar_regfile.sv | cut -d: -f1); \
	  if $(call SIM_RTL,$(ECO_ASSERT_DIR)/$$case/files.f,xbar_row_tb,$(ECO_ASSERT_RUN)) > $(ECO_ASSERT_DIR)/$$case/sim.log 2>&1; then \
	    echo "eco_freeze_asserts: $$case passed the bench"; exit 1; fi; \
	  grep -q "xbar_regfile.sv:$$line: .*assertion failed" $(ECO_ASSERT_DIR)/$$case/sim.log || { echo "eco_freeze_asserts: $$case did not fail $$name"; exit 1; }; \
	  echo "eco_freeze_asserts: $$case fails $$name (line $$line)"; \
	done

# Mutants of the counter freeze (design review, F7 and F2) over the patched register file,
# with its freeze assertions taken out so that only the bench's own checks can kill them. The
# copy without the assertions and without a mutant must pass the bench; every mutant must end
# in BENCH FAIL. A crash or a time-out kills nothing and fails the target.
.PHONY: eco_freeze_mutants
ECO_MUTANT_DIR := $(ECO_DIR)/mutants
ECO_MUTANTS := none stop_early gate_late copy_unwritten strobe_ignored write_adds_flit copy_no_reset
ECO_MUTANT_RUN = +test=registers +then=freeze +period_ns=0.8888

$(ECO_MUTANT_DIR)/files.f: $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@

$(ECO_MUTANT_DIR)/%/verdict: $(ECO_MUTANT_DIR)/files.f tests/cases/eco_freeze_mutants.py FORCE
	@mkdir -p $(@D); rm -f $@
	python3 tests/cases/eco_freeze_mutants.py $(ECO_SRC)/rtl/xbar_regfile.sv $(@D) $* > $(@D)/what.txt
	sed "s#^$(ECO_SRC)/rtl/xbar_regfile.sv\$$#$(@D)/xbar_regfile.sv#" $< > $(@D)/files.f
	grep -qx "$(@D)/xbar_regfile.sv" $(@D)/files.f
	status=0; timeout 3600 $(call SIM_RTL,$(@D)/files.f,xbar_row_tb,$(ECO_MUTANT_RUN)) > $(@D)/sim.log 2>&1 || status=$$?; \
	if grep -q "^BENCH PASS" $(@D)/sim.log && [ $$status = 0 ]; then verdict=passed; \
	elif grep -q "^BENCH FAIL" $(@D)/sim.log; then verdict="killed: $$(grep -m1 '^ERROR' $(@D)/sim.log | cut -c1-200)"; \
	else verdict="not judged: simulator status $$status, no bench verdict"; fi; \
	echo "$* $$verdict" > $@; cat $@

eco_freeze_mutants: $(foreach m,$(ECO_MUTANTS),$(ECO_MUTANT_DIR)/$(m)/verdict)
	@cat $^ > $(ECO_MUTANT_DIR)/summary.txt
	@grep -q "^none passed" $(ECO_MUTANT_DIR)/summary.txt || { echo "eco_freeze_mutants: the bench fails without a mutant"; exit 1; }
	@for m in $(filter-out none,$(ECO_MUTANTS)); do \
	  grep -q "^$$m killed" $(ECO_MUTANT_DIR)/summary.txt || { echo "eco_freeze_mutants: $$m survives or was not judged"; exit 1; }; \
	done
	@echo "eco_freeze_mutants: $(words $(filter-out none,$(ECO_MUTANTS))) mutants killed by the bench, none survives"

# The mutant target must fail on a survivor: an equivalent change stands in for one
.PHONY: eco_freeze_mutants_bad
eco_freeze_mutants_bad: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_DIR)/mutants_bad
	! $(MAKE) --no-print-directory ECO_MUTANT_DIR=$(ECO_DIR)/mutants_bad ECO_MUTANTS="none equivalent_probe" eco_freeze_mutants > $(ECO_DIR)/mutants_bad/bad.log 2>&1
	grep -q "eco_freeze_mutants: equivalent_probe survives" $(ECO_DIR)/mutants_bad/bad.log
	@echo "eco_freeze_mutants_bad: the target fails on the surviving equivalent change"
