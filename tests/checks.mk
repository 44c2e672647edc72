# The project's own layout checks of the specification's targets that sign-off does not measure:
# clock skew, SLVT share, hold buffers, utilization, channels, IR drop in shift and flat timing.
# The checks read the saved databases of CHECK_STAGE as they stand and build none.

CHECKS_DIR := build/checks
CHECK_STAGE ?= routed
# the row's last stage is the ECO on its routed database
ROW_CHECK_STAGE ?= final
CHECK_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(ROW_VIEWS)/$(TILE).lef
TILE_CHECK = TOP=$(TILE) RESULTS=$(TILE_DIR) OUT=$(CHECKS_DIR)/$(TILE) $(LAYOUT_RUN)
ROW_CHECK = TOP=$(ROW) RESULTS=$(ROW_DIR) VIEWS=$(ROW_VIEWS) OUT=$(CHECKS_DIR)/$(ROW) $(LAYOUT_RUN)
MODE_OF = $(word 1,$(subst _, ,$(1)))
CORNER_OF = $(word 2,$(subst _, ,$(1)))

# Runs a check into its log and prints its verdict lines, or the log's end where it has none.
# The recipe fails where the check does.
CHECK_STEP = $(2) > $(CHECKS_DIR)/$(1).log 2>&1 || status=1; grep -h "^check_" $(CHECKS_DIR)/$(1).log || tail -n 3 $(CHECKS_DIR)/$(1).log
RUN_CHECK = @mkdir -p $(CHECKS_DIR); status=0; $(call CHECK_STEP,$(1),$(2)); exit $$status

# Runs a check on a bad input, which must fail with the given message.
CHECK_FAILS = @mkdir -p $(CHECKS_DIR)/bad; ! $(2) > $(CHECKS_DIR)/bad/$(1).log 2>&1 && \
  grep -h "^check_" $(CHECKS_DIR)/bad/$(1).log && grep -q "$(3)" $(CHECKS_DIR)/bad/$(1).log

.PHONY: checks check_skew check_slvt check_hold_buffers check_utilization check_channels check_ir_shift
.PHONY: check_flat_timing check_flat_inputs checks_bad check_ir_shift_bad

checks: check_skew check_slvt check_hold_buffers check_utilization check_channels check_ir_shift check_flat_timing

# clock skew of each level in func and shift
check_skew: check_skew_tile_func check_skew_tile_shift check_skew_row_func check_skew_row_shift

check_skew_tile_%:
	$(call RUN_CHECK,skew_$(TILE)_$*,STAGE=$(CHECK_STAGE) MODE=$* SDC=constraints/$(TILE)_$*.sdc $(TILE_CHECK) scripts/check_skew.tcl)

check_skew_row_%:
	$(call RUN_CHECK,skew_$(ROW)_$*,STAGE=$(ROW_CHECK_STAGE) MODE=$* SDC=constraints/$(ROW)_$*.sdc $(ROW_CHECK) scripts/check_skew.tcl)

# SLVT share and hold buffers, the tile counted once for each copy in the row
check_slvt:
	$(call RUN_CHECK,slvt,python3 -B scripts/check_slvt.py $(ROW_DIR)/$(ROW_CHECK_STAGE).def $(TILE_DIR)/$(CHECK_STAGE).def)

check_hold_buffers:
	$(call RUN_CHECK,hold_buffers,python3 -B scripts/check_hold_buffers.py $(ROW_DIR)/$(ROW_CHECK_STAGE).def $(TILE_DIR)/$(CHECK_STAGE).def $(CHECK_LEFS))

# tile utilization after the scan swap and at the checked stage
check_utilization: check_utilization_scan check_utilization_end

check_utilization_scan:
	$(call RUN_CHECK,utilization_scan,STAGE=scan SDC=$(TILE_SDC) $(TILE_CHECK) scripts/check_utilization.tcl)

check_utilization_end:
	$(call RUN_CHECK,utilization_$(CHECK_STAGE),STAGE=$(CHECK_STAGE) SDC=$(TILE_SDC) $(TILE_CHECK) scripts/check_utilization.tcl)

# channels between the tiles
check_channels:
	$(call RUN_CHECK,channels,STAGE=$(ROW_CHECK_STAGE) SDC=$(ROW_SDC) $(ROW_CHECK) scripts/check_channels.tcl)

# Static IR drop in shift from the shift simulation's dumps: the tile on its own dump, then each
# tile instance on the row's dump, whose average powers the row takes beside its own. The row
# runs whether or not a tile passes. Each database, dump and bump file can be given, for a row
# from another folder with its own dump.
IR_TILE_RESULTS ?= $(TILE_DIR)
IR_TILE_STAGE ?= $(CHECK_STAGE)
IR_TILE_DUMP ?= $(SCAN_TILE_SIM)/shift.vcd
IR_ROW_RESULTS ?= $(ROW_DIR)
IR_ROW_STAGE ?= $(ROW_CHECK_STAGE)
IR_ROW_DUMP ?= $(SCAN_ROW_SIM)/shift.vcd
IR_ROW_BUMPS ?= $(ROW_DIR)/bumps.toml
# the row's parasitics for the drop; empty, the check extracts them itself
IR_ROW_SPEF ?=
IR_ROW_TILES ?= $(addprefix u_tile,0 1 2 3 4 5 6 7)
IR_SCOPE := scan_tb/harness/dut
IR_TILE_CHECK = TOP=$(TILE) RESULTS=$(IR_TILE_RESULTS) STAGE=$(IR_TILE_STAGE) VCD=$(IR_TILE_DUMP) VCD_SCOPE=$(IR_SCOPE) \
  SDC=constraints/$(TILE)_shift.sdc OUT=$(1) $(2) $(LAYOUT_RUN) scripts/check_ir_shift.tcl
IR_ROW_CHECK = TOP=$(ROW) RESULTS=$(IR_ROW_RESULTS) STAGE=$(IR_ROW_STAGE) VCD=$(IR_ROW_DUMP) VCD_SCOPE=$(IR_SCOPE) \
  BUMPS=$(IR_ROW_BUMPS) TILE_POWER_DIR=$(CHECKS_DIR)/$(ROW)/tiles VIEWS=$(ROW_VIEWS) SDC=constraints/$(ROW)_shift.sdc $(if $(IR_ROW_SPEF),SPEF=$(IR_ROW_SPEF)) \
  OUT=$(CHECKS_DIR)/$(ROW) $(LAYOUT_RUN) scripts/check_ir_shift.tcl

check_ir_shift: $(IR_TILE_DUMP) $(IR_ROW_DUMP)
	@mkdir -p $(CHECKS_DIR); rm -rf $(CHECKS_DIR)/$(TILE)/shift_power.txt $(CHECKS_DIR)/$(ROW)/tiles; status=0; \
	  $(call CHECK_STEP,ir_shift_$(TILE),$(call IR_TILE_CHECK,$(CHECKS_DIR)/$(TILE))); \
	  $(foreach tile,$(IR_ROW_TILES),$(call CHECK_STEP,ir_shift_$(ROW)_$(tile),$(call IR_TILE_CHECK,$(CHECKS_DIR)/$(ROW)/tiles/$(tile),\
	    VCD=$(IR_ROW_DUMP) VCD_SCOPE=$(IR_SCOPE)/$(tile))); ) \
	  $(call CHECK_STEP,ir_shift_$(ROW),$(IR_ROW_CHECK)); \
	  exit $$status

# Flat timing, a session for each mode and corner. It reads the sign-off runs' netlists and
# parasitics, or with FLAT_INPUTS those that check_flat_inputs writes there.
FLAT_INPUTS ?=
FLAT_FILES = $(if $(FLAT_INPUTS),TILE_NETLIST=$(FLAT_INPUTS)/$(TILE).v ROW_NETLIST=$(FLAT_INPUTS)/$(ROW).v \
  TILE_SPEF=$(FLAT_INPUTS)/$(TILE).spef ROW_SPEF=$(FLAT_INPUTS)/$(ROW).spef)

check_flat_timing: $(foreach mode,func shift capture,$(foreach corner,SS FF,check_flat_timing_$(mode)_$(corner)))

check_flat_timing_%:
	$(call RUN_CHECK,flat_timing_$*,MODE=$(call MODE_OF,$*) CORNER=$(call CORNER_OF,$*) SDC=constraints/$(ROW)_$(call MODE_OF,$*).sdc \
	  $(FLAT_FILES) $(ROW_CHECK) scripts/check_flat_timing.tcl)

# Stand-ins before sign-off: each level's netlist at the checked stage with placement estimates
check_flat_inputs:
	@mkdir -p $(CHECKS_DIR)/flat_inputs
	STAGE=$(CHECK_STAGE) OUT=$(CHECKS_DIR)/flat_inputs TOP=$(TILE) RESULTS=$(TILE_DIR) SDC=$(TILE_SDC) $(LAYOUT_RUN) \
	  tests/cases/checks_flat_inputs.tcl > $(CHECKS_DIR)/flat_inputs/$(TILE).log 2>&1
	STAGE=$(ROW_CHECK_STAGE) OUT=$(CHECKS_DIR)/flat_inputs TOP=$(ROW) RESULTS=$(ROW_DIR) VIEWS=$(ROW_VIEWS) SDC=$(ROW_SDC) $(LAYOUT_RUN) \
	  tests/cases/checks_flat_inputs.tcl > $(CHECKS_DIR)/flat_inputs/$(ROW).log 2>&1

# Each check must fail on a bad input: the placed tile, which has no clock tree, and one with
# a late leaf; cell lists over the SLVT and hold limits and one that can't be read; the scan
# tile thinned out; the row with a wide channel; the drop without its shift dump and with a
# limit that no tile meets; and flat timing with its tile parasitics missing.
CASES_DIR := $(CHECKS_DIR)/cases
CASE_DEFS := tests/cases/checks_cells_row.def

checks_bad: $(TILE_DIR)/placed.odb $(ROW_DIR)/placed.odb check_ir_shift_bad
	$(call CHECK_FAILS,skew_no_tree,STAGE=placed MODE=func SDC=$(TILE_SDC) $(TILE_CHECK) scripts/check_skew.tcl,clock clk is not propagated)
	@mkdir -p $(CASES_DIR)
	STAGE=placed CASE_RESULTS=$(CASES_DIR)/late_leaf SDC=$(TILE_SDC) $(TILE_CHECK) tests/cases/checks_skew_late_leaf.tcl > $(CASES_DIR)/late_leaf.log 2>&1
	$(call CHECK_FAILS,skew_late_leaf,STAGE=final MODE=func SDC=$(TILE_SDC) TOP=$(TILE) RESULTS=$(CASES_DIR)/late_leaf OUT=$(CASES_DIR) \
	  $(LAYOUT_RUN) scripts/check_skew.tcl,check_skew: FAIL $(TILE) func clk skew)
	$(call CHECK_FAILS,slvt_over,python3 -B scripts/check_slvt.py $(CASE_DEFS) tests/cases/checks_slvt_tile.def,check_slvt: FAIL row with)
	$(call CHECK_FAILS,slvt_unparsed,python3 -B scripts/check_slvt.py $(CASE_DEFS) tests/cases/checks_def_unparsed.def,unparsed component)
	$(call CHECK_FAILS,hold_over,python3 -B scripts/check_hold_buffers.py $(CASE_DEFS) tests/cases/checks_hold_tile.def $(CHECK_LEFS),check_hold_buffers: FAIL row with)
	$(call CHECK_FAILS,hold_unparsed,python3 -B scripts/check_hold_buffers.py $(CASE_DEFS) tests/cases/checks_def_unparsed.def $(CHECK_LEFS),unparsed component)
	STAGE=scan CASE_RESULTS=$(CASES_DIR)/thinned SDC=$(TILE_SDC) $(TILE_CHECK) tests/cases/checks_utilization_thinned.tcl > $(CASES_DIR)/thinned.log 2>&1
	$(call CHECK_FAILS,utilization_thinned,STAGE=scan SDC=$(TILE_SDC) TOP=$(TILE) RESULTS=$(CASES_DIR)/thinned OUT=$(CASES_DIR) \
	  $(LAYOUT_RUN) scripts/check_utilization.tcl,check_utilization: FAIL $(TILE) scan)
	STAGE=placed CASE_RESULTS=$(CASES_DIR)/wide_channel SDC=$(ROW_SDC) $(ROW_CHECK) tests/cases/checks_channel_wide.tcl > $(CASES_DIR)/wide_channel.log 2>&1
	$(call CHECK_FAILS,channel_wide,STAGE=placed SDC=$(ROW_SDC) TOP=$(ROW) RESULTS=$(CASES_DIR)/wide_channel VIEWS=$(ROW_VIEWS) OUT=$(CASES_DIR) \
	  $(LAYOUT_RUN) scripts/check_channels.tcl,check_channels: FAIL widest channel)
	$(call CHECK_FAILS,flat_missing_spef,MODE=func CORNER=SS SDC=constraints/$(ROW)_func.sdc TILE_SPEF=tests/cases/checks_flat_missing.spef \
	  $(ROW_CHECK) scripts/check_flat_timing.tcl,check_flat_timing: FAIL func SS: missing .*tests/cases/checks_flat_missing.spef)

check_ir_shift_bad: $(IR_TILE_DUMP)
	$(call CHECK_FAILS,ir_no_dump,$(call IR_TILE_CHECK,$(CASES_DIR)/ir_no_dump,VCD=$(CASES_DIR)/ir_no_dump/none.vcd),check_ir_shift: FAIL no shift dump)
	$(call CHECK_FAILS,ir_tight,$(call IR_TILE_CHECK,$(CASES_DIR)/ir_tight,LIMITS=tests/cases/checks_ir_limits_tight.toml),check_ir_shift: FAIL VDD)
