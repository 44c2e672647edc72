# Stord-XBAR: the tile and the row from RTL to GDS, their checks and sign-off

include tools/tools.mk

PYTHON_EXE ?= /opt/eda/bin/python3

TILE := xbar_tile
TILE_DIR := build/$(TILE)
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TILE).json"))["files"]))')
TILE_SDC := constraints/$(TILE)_layout.sdc
TILE_SDC_FILES := $(TILE_SDC) constraints/$(TILE)_func.sdc constraints/$(TILE)_ports.sdc
RUN_LOG := build/flow/runs.txt

FLOW_COMMON := flow/common.tcl flow/settings.tcl
LAYOUT_STAGE = TOP=$(TILE) RESULTS=$(TILE_DIR) SDC=$(TILE_SDC) RUN_LOG=$(RUN_LOG) $(LAYOUT_RUN)

.PHONY: all tile synth floorplan scan pdn global stitch placed cts routed gds equiv early check targets targets_bad clean FORCE

all: tile row

tile: gds

synth: $(TILE_DIR)/synth.v
floorplan: $(TILE_DIR)/floorplan.odb
scan: $(TILE_DIR)/scan.odb
pdn: $(TILE_DIR)/pdn.odb
global: $(TILE_DIR)/global.odb
stitch: $(TILE_DIR)/stitched.odb
placed: $(TILE_DIR)/placed.odb
cts: $(TILE_DIR)/cts.odb
routed: $(TILE_DIR)/routed.odb
gds: $(TILE_DIR)/final.gds

# Content stamps
# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so that a stage reruns on new content and never on a new date alone.
INPUTS_synth = tools/synth.tcl flow/settings.tcl $(TILE_SDC_FILES) $(TILE_RTL)
INPUTS_floorplan = flow/floorplan.tcl scripts/check_floorplan.tcl $(FLOW_COMMON) $(TILE_SDC_FILES) $(TILE_DIR)/synth.v
INPUTS_scan = flow/scan.tcl scripts/scan_swap.tcl $(FLOW_COMMON) $(TILE_SDC_FILES) $(TILE_DIR)/floorplan.odb
INPUTS_pdn = flow/pdn.tcl $(FLOW_COMMON) $(TILE_SDC_FILES) $(TILE_DIR)/scan.odb
INPUTS_global = flow/global.tcl $(FLOW_COMMON) $(TILE_SDC_FILES) $(TILE_DIR)/pdn.odb
INPUTS_stitched = flow/stitch.tcl scripts/scan_stitch.tcl $(FLOW_COMMON) $(TILE_SDC_FILES) $(TILE_DIR)/global.odb
INPUTS_placed = flow/detail.tcl tools/hooks/detail.tcl $(FLOW_COMMON) $(TILE_SDC_FILES) $(TILE_DIR)/stitched.odb
INPUTS_cts = flow/cts.tcl tools/hooks/cts.tcl $(FLOW_COMMON) $(TILE_SDC_FILES) $(TILE_DIR)/placed.odb
INPUTS_routed = flow/route.tcl tools/hooks/route.tcl tools/hooks/routed.tcl tools/hooks/extract.tcl $(FLOW_COMMON) $(TILE_SDC_FILES) $(TILE_DIR)/cts.odb

.SECONDEXPANSION:
$(TILE_DIR)/stamps/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(TILE_DIR)/synth.v: $(TILE_DIR)/stamps/synth.sum
	@mkdir -p $(@D) $(dir $(RUN_LOG))
	RUN_LOG=$(RUN_LOG) $(SYNTH_RUN) tools/synth.tcl $(TILE) $(TILE_DIR) $(TILE_SDC) $(TILE_RTL) > $(TILE_DIR)/synth.log 2>&1

# layout stages
$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/stamps/floorplan.sum
	$(LAYOUT_STAGE) flow/floorplan.tcl > $(TILE_DIR)/floorplan.log 2>&1

$(TILE_DIR)/scan.odb: $(TILE_DIR)/stamps/scan.sum
	$(LAYOUT_STAGE) flow/scan.tcl > $(TILE_DIR)/scan.log 2>&1

$(TILE_DIR)/pdn.odb: $(TILE_DIR)/stamps/pdn.sum
	$(LAYOUT_STAGE) flow/pdn.tcl > $(TILE_DIR)/pdn.log 2>&1

$(TILE_DIR)/global.odb: $(TILE_DIR)/stamps/global.sum
	$(LAYOUT_STAGE) flow/global.tcl > $(TILE_DIR)/global.log 2>&1

$(TILE_DIR)/stitched.odb: $(TILE_DIR)/stamps/stitched.sum
	$(LAYOUT_STAGE) flow/stitch.tcl > $(TILE_DIR)/stitch.log 2>&1

$(TILE_DIR)/placed.odb: $(TILE_DIR)/stamps/placed.sum
	$(LAYOUT_STAGE) flow/detail.tcl > $(TILE_DIR)/detail.log 2>&1

$(TILE_DIR)/cts.odb: $(TILE_DIR)/stamps/cts.sum
	$(LAYOUT_STAGE) flow/cts.tcl > $(TILE_DIR)/cts.log 2>&1

$(TILE_DIR)/routed.odb: $(TILE_DIR)/stamps/routed.sum
	$(LAYOUT_STAGE) flow/route.tcl > $(TILE_DIR)/route.log 2>&1

# GDS: the routed DEF with the cells' layouts
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KIT_GDS = $(foreach flavour,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_MERGE = $(PIN) $(PYTHON_EXE) scripts/gds_merge.py --tech $(KIT_DIR)/KLayout/asap7.lyt

$(TILE_DIR)/final.gds: $(TILE_DIR)/routed.odb scripts/gds_merge.py
	$(GDS_MERGE) $(foreach lef,$(KIT_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) \
	  --top $(TILE) $(TILE_DIR)/routed.def $@ > $(TILE_DIR)/gds.log 2>&1

# checks
equiv: $(TILE_DIR)/placed.odb
	$(EQUIV_RUN) $(TILE) $(TILE_DIR) $(TILE_RTL)

early: $(TILE_DIR)/placed.odb
	$(PIN) signoff run signoff/$(TILE).toml --early $(TILE_DIR)/placed.def

# Each mode constrained and every supply pin connected, on the stitched and the placed tile
MODES := func shift capture
check: $(TILE_DIR)/placed.odb
	for stage in stitched placed; do for mode in $(MODES); do \
	  STAGE=$$stage MODE=$$mode $(LAYOUT_STAGE) flow/check.tcl > $(TILE_DIR)/check_$${stage}_$$mode.log 2>&1 || \
	  { grep FAULT $(TILE_DIR)/check_$${stage}_$$mode.log; exit 1; }; done; done

# Floorplan and scan targets: utilization after the scan swap, then sides, chains and layers when placed
TARGETS_STAGE = STAGE=$(1) LIMITS=$(2) $(LAYOUT_STAGE)
targets: $(TILE_DIR)/placed.odb
	$(call TARGETS_STAGE,scan,signoff/$(TILE).limits.toml) flow/targets.tcl > $(TILE_DIR)/targets_scan.log 2>&1
	$(call TARGETS_STAGE,placed,signoff/$(TILE).limits.toml) flow/targets.tcl > $(TILE_DIR)/targets_placed.log 2>&1
	grep "targets:" $(TILE_DIR)/targets_scan.log $(TILE_DIR)/targets_placed.log

# The target check must fail on a routing layer above the limit and on a broken chain.
targets_bad: $(TILE_DIR)/placed.odb
	! $(call TARGETS_STAGE,placed,tests/cases/tile_limits_top_m5.toml) flow/targets.tcl > $(TILE_DIR)/targets_bad_layer.log 2>&1
	grep -q "FAULT routing layers" $(TILE_DIR)/targets_bad_layer.log
	! $(call TARGETS_STAGE,placed,signoff/$(TILE).limits.toml) tests/cases/targets_broken_chain.tcl > $(TILE_DIR)/targets_bad_chain.log 2>&1
	grep -q "FAULT chain" $(TILE_DIR)/targets_bad_chain.log

clean:
	rm -rf $(TILE_DIR)

# Row: the row top around eight copies of the tile's views

ROW := xbar_row
ROW_DIR := build/$(ROW)
ROW_VIEWS := $(ROW_DIR)/views
ROW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ROW_SDC := constraints/$(ROW)_layout.sdc
ROW_SYNTH_SDC := constraints/$(ROW)_func.sdc
ROW_SDC_FILES := $(ROW_SDC) $(ROW_SYNTH_SDC) constraints/$(ROW)_ports.sdc
ROW_RUN_LOG := build/rowflow/runs.txt
ROW_COMMON := flow/row/common.tcl flow/row/settings.tcl $(FLOW_COMMON)
ROW_STAGE = TOP=$(ROW) RESULTS=$(ROW_DIR) SDC=$(ROW_SDC) VIEWS=$(ROW_VIEWS) RUN_LOG=$(ROW_RUN_LOG) $(LAYOUT_RUN)
ROW_PICTURE = VIEWS=$(ROW_VIEWS) QT_QPA_PLATFORM=offscreen $(PIN) openroad -gui -no_splash -exit flow/row/picture.tcl

# The tile's views come from its routed database.
TILE_VIEW_STAGE ?= routed
TILE_VIEW_DB := $(TILE_DIR)/$(TILE_VIEW_STAGE).odb
TILE_VIEW_STAGE_VARS = TOP=$(TILE) RESULTS=$(TILE_DIR) SDC=$(TILE_SDC) STAGE=$(TILE_VIEW_STAGE) VIEWS=$(ROW_VIEWS)
TILE_CORNERS := SS TT FF
TILE_VIEWS := $(ROW_VIEWS)/$(TILE).lef $(foreach corner,$(TILE_CORNERS),$(ROW_VIEWS)/$(TILE)_$(corner).lib)

.PHONY: row tile_views row_synth row_floorplan row_scan row_pdn row_global row_stitch row_placed row_cts row_routed row_eco row_gds
.PHONY: row_route_check row_pictures row_pin_order row_early row_design row_clean

row: row_gds row_pin_order

tile_views: $(TILE_VIEWS)
row_synth: $(ROW_DIR)/synth.v
row_floorplan: $(ROW_DIR)/floorplan.odb
row_scan: $(ROW_DIR)/scan.odb
row_pdn: $(ROW_DIR)/pdn.odb
row_global: $(ROW_DIR)/global.odb
row_stitch: $(ROW_DIR)/stitched.odb
row_placed: $(ROW_DIR)/placed.odb
row_cts: $(ROW_DIR)/cts.odb
row_routed: $(ROW_DIR)/routed.odb
row_eco: $(ROW_DIR)/final.odb
row_gds: $(ROW_DIR)/final.gds

$(ROW_VIEWS)/$(TILE).lef: $(TILE_VIEW_DB) flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(TILE_VIEW_STAGE_VARS) $(LAYOUT_RUN) flow/abstract.tcl > $(ROW_VIEWS)/abstract.log 2>&1

# one corner a session
$(ROW_VIEWS)/$(TILE)_%.lib: $(TILE_VIEW_DB) flow/timing_view.tcl tools/hooks/extract.tcl $(FLOW_COMMON) $(TILE_SDC_FILES)
	@mkdir -p $(@D)
	$(TILE_VIEW_STAGE_VARS) CORNER=$* $(LAYOUT_RUN) flow/timing_view.tcl > $(ROW_VIEWS)/timing_view_$*.log 2>&1

ROW_INPUTS_synth = tools/synth_row.tcl flow/settings.tcl $(ROW_SDC_FILES) $(ROW_RTL) $(ROW_VIEWS)/$(TILE)_SS.lib
ROW_INPUTS_floorplan = flow/row/floorplan.tcl scripts/check_row_floorplan.tcl $(ROW_COMMON) $(ROW_SDC_FILES) $(TILE_VIEWS) $(ROW_DIR)/synth.v
ROW_INPUTS_scan = flow/row/scan.tcl scripts/row_scan_swap.tcl $(ROW_COMMON) $(ROW_SDC_FILES) $(ROW_DIR)/floorplan.odb
ROW_INPUTS_pdn = flow/row/pdn.tcl scripts/check_pin_straps.tcl $(ROW_COMMON) $(ROW_SDC_FILES) $(ROW_DIR)/scan.odb
ROW_INPUTS_global = flow/row/global.tcl $(ROW_COMMON) $(ROW_SDC_FILES) $(ROW_DIR)/pdn.odb
ROW_INPUTS_stitched = flow/row/stitch.tcl scripts/row_scan_stitch.tcl $(ROW_COMMON) $(ROW_SDC_FILES) $(ROW_DIR)/global.odb
ROW_INPUTS_placed = flow/row/detail.tcl tools/hooks/detail.tcl tools/hooks/row_detail.tcl $(ROW_COMMON) $(ROW_SDC_FILES) $(ROW_DIR)/stitched.odb
ROW_INPUTS_cts = flow/row/cts.tcl tools/hooks/cts.tcl tools/hooks/row_cts.tcl $(ROW_COMMON) $(ROW_SDC_FILES) $(ROW_DIR)/placed.odb
ROW_INPUTS_routed = flow/row/route.tcl tools/hooks/route.tcl tools/hooks/row_route.tcl tools/hooks/routed.tcl tools/hooks/extract.tcl $(ROW_COMMON) $(ROW_SDC_FILES) $(ROW_DIR)/cts.odb
ROW_INPUTS_final = flow/row/eco.tcl flow/row/eco_fixes.tcl tools/hooks/row_eco.tcl tools/hooks/eco.tcl tools/hooks/extract.tcl $(ROW_COMMON) $(ROW_SDC_FILES) constraints/$(ROW)_eco.sdc $(ROW_DIR)/routed.odb

$(ROW_DIR)/stamps/%.sum: $$(ROW_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(ROW_INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis of the row top, the tiles as hardened blocks
$(ROW_DIR)/synth.v: $(ROW_DIR)/stamps/synth.sum
	@mkdir -p $(@D) $(dir $(ROW_RUN_LOG))
	RUN_LOG=$(ROW_RUN_LOG) $(SYNTH_RUN) tools/synth_row.tcl $(ROW) $(ROW_DIR) $(ROW_SYNTH_SDC) $(ROW_VIEWS)/$(TILE)_SS.lib $(ROW_RTL) > $(ROW_DIR)/synth.log 2>&1

# layout stages
$(ROW_DIR)/floorplan.odb: $(ROW_DIR)/stamps/floorplan.sum
	$(ROW_STAGE) flow/row/floorplan.tcl > $(ROW_DIR)/floorplan.log 2>&1

$(ROW_DIR)/scan.odb: $(ROW_DIR)/stamps/scan.sum
	$(ROW_STAGE) flow/row/scan.tcl > $(ROW_DIR)/scan.log 2>&1

$(ROW_DIR)/pdn.odb: $(ROW_DIR)/stamps/pdn.sum
	$(ROW_STAGE) flow/row/pdn.tcl > $(ROW_DIR)/pdn.log 2>&1

$(ROW_DIR)/global.odb: $(ROW_DIR)/stamps/global.sum
	$(ROW_STAGE) flow/row/global.tcl > $(ROW_DIR)/global.log 2>&1

$(ROW_DIR)/stitched.odb: $(ROW_DIR)/stamps/stitched.sum
	$(ROW_STAGE) flow/row/stitch.tcl > $(ROW_DIR)/stitch.log 2>&1

$(ROW_DIR)/placed.odb: $(ROW_DIR)/stamps/placed.sum
	$(ROW_STAGE) flow/row/detail.tcl > $(ROW_DIR)/detail.log 2>&1

$(ROW_DIR)/cts.odb: $(ROW_DIR)/stamps/cts.sum
	$(ROW_STAGE) flow/row/cts.tcl > $(ROW_DIR)/cts.log 2>&1

$(ROW_DIR)/routed.odb: $(ROW_DIR)/stamps/routed.sum
	$(ROW_STAGE) flow/row/route.tcl > $(ROW_DIR)/route.log 2>&1

# ECO on the routed database: the last misses, repaired and routed again
$(ROW_DIR)/final.odb: $(ROW_DIR)/stamps/final.sum
	$(ROW_STAGE) flow/row/eco.tcl > $(ROW_DIR)/eco.log 2>&1

$(ROW_DIR)/final.def: $(ROW_DIR)/final.odb

# GDS: the final row with the cells' layouts and the tile's GDS in each tile
$(ROW_DIR)/final.gds: $(ROW_DIR)/final.odb $(TILE_DIR)/final.gds scripts/gds_merge.py
	$(GDS_MERGE) $(foreach lef,$(KIT_LEFS) $(ROW_VIEWS)/$(TILE).lef,--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS) $(TILE_DIR)/final.gds,--gds $(gds)) \
	  --top $(ROW) $(ROW_DIR)/final.def $@ > $(ROW_DIR)/gds.log 2>&1

# checks and pictures
row_route_check: $(ROW_DIR)/placed.odb tools/hooks/route_check.tcl
	$(ROW_STAGE) flow/row/route_check.tcl > $(ROW_DIR)/route_check.log 2>&1

row_pictures: $(ROW_DIR)/final.odb
	@mkdir -p build/rowflow
	DEF=$(ROW_DIR)/pdn.def IMAGE=build/rowflow/pdn $(ROW_PICTURE) > build/rowflow/picture_pdn.log 2>&1
	DEF=$(ROW_DIR)/placed.def IMAGE=build/rowflow/placed $(ROW_PICTURE) > build/rowflow/picture_placed.log 2>&1
	WIRES=1 DEF=$(ROW_DIR)/final.def IMAGE=build/rowflow/routed $(ROW_PICTURE) > build/rowflow/picture_routed.log 2>&1

# the feed points under the bumps, as the grid stage found them, into the row's sign-off configuration
.PHONY: row_power_sources
row_power_sources: $(ROW_DIR)/pdn.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(ROW_DIR)/bumps.toml signoff/$(ROW).toml

row_pin_order: $(ROW_DIR)/final.odb
	python3 scripts/check_pin_order.py $(ROW_DIR)/final.def tests/fixtures/spine_pin_order.csv

# The pin order check must fail on the final DEF's pins with two neighbours on the south edge swapped.
.PHONY: row_pin_order_bad
PIN_ORDER_DIR := build/pin_order
PIN_ORDER_SWAP := 'chan_tx3_2_flit[5]' 'chan_tx3_2_flit[6]'

$(PIN_ORDER_DIR)/swapped.def: $(ROW_DIR)/final.odb tests/cases/pin_order_swap.py
	@mkdir -p $(@D)
	python3 tests/cases/pin_order_swap.py $(ROW_DIR)/final.def $@ $(PIN_ORDER_SWAP)

row_pin_order_bad: $(PIN_ORDER_DIR)/swapped.def
	! python3 scripts/check_pin_order.py $< tests/fixtures/spine_pin_order.csv > $(PIN_ORDER_DIR)/swapped.log
	cat $(PIN_ORDER_DIR)/swapped.log
	grep -q "south position [0-9]*: chan_tx3_2_flit\[6\] stands where the order has chan_tx3_2_flit\[5\]" $(PIN_ORDER_DIR)/swapped.log

tests/fixtures/spine_pin_order.csv: tests/fixtures/spine_pin_order.py
	python3 $<

row_early: $(ROW_DIR)/placed.odb
	$(PIN) signoff run signoff/$(ROW).toml --early $(ROW_DIR)/placed.def

row_design:
	$(PIN) signoff run signoff/$(ROW).toml --only lock,design --out build/rowflow/signoff_design

row_clean:
	rm -rf $(ROW_DIR)

FORCE:

# Continuous integration: function checks at both levels, the tile through routing with its gates,
# equivalence of the placed tile, the early sign-off of both levels, and the routed tile's own checks.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_DIR := build/ci

.PHONY: model

# Protocol models, outside CI (Debian's rumur)
model:
	$(MAKE) -C model

.PHONY: ci ci_function ci_function_row ci_function_tile ci_flow ci_early ci_checks ci_bench
ci: ci_function ci_flow ci_early ci_checks ci_bench

ci_function: ci_function_row ci_function_tile

ci_function_row:
	$(PIN) signoff run signoff/$(ROW).toml --only $(FUNCTION_CHECKS) --out $(CI_DIR)/$(ROW)

ci_function_tile:
	$(PIN) signoff run signoff/$(TILE).toml --only $(FUNCTION_CHECKS) --out $(CI_DIR)/$(TILE)

ci_flow: placed check targets targets_bad equiv

ci_early: early $(ROW_DIR)/synth.v $(TILE_VIEWS)
	$(PIN) signoff run signoff/$(ROW).toml --early $(ROW_DIR)/synth.v

# The routed tile's own checks, its scan simulation, the reset simulation and their failing inputs
ci_checks: $(TILE_DIR)/routed.odb
	$(MAKE) check_skew_tile_func check_skew_tile_shift check_utilization scan_sim_tile scan_rules_bad reset_sim reset_sim_bad strap_sim_bad

# The counter freeze's assertions and mutants, and the bench's tests of the VC pointer and of
# the APB response across a core reset, with their failing copies
ci_bench: freeze_asserts freeze_mutants freeze_mutants_bad mends_sim mends_bad

# Release: both levels from RTL to GDS, the whole sign-off of the tile and the row with the
# release bars (--release: figures within the record, nothing open), then the project's own
# checks on the routed databases of both levels. Under make -j2 the tile's sign-off runs while
# the row is laid out; only one sign-off runs at a time. Each sign-off run empties its folder.
.PHONY: signoff signoff_tile signoff_row
signoff: signoff_tile signoff_row
	$(MAKE) -k checks scan_checks freeze_asserts mends_sim > build/signoff/checks.log 2>&1; echo "checks exit $$?" >> build/signoff/checks.log
	grep -h "^SIGNOFF\|^checks exit" build/signoff/$(TILE).log build/signoff/$(ROW).log build/signoff/checks.log
	grep -q "^SIGNOFF PASS" build/signoff/$(TILE).log && grep -q "^SIGNOFF PASS" build/signoff/$(ROW).log
	grep -q "^checks exit 0" build/signoff/checks.log

signoff_tile: gds
	@mkdir -p build/signoff
	-$(PIN) signoff run signoff/$(TILE).toml --release --out build/signoff/$(TILE) > build/signoff/$(TILE).log 2>&1

signoff_row: row_gds signoff_tile
	@mkdir -p build/signoff
	-$(PIN) signoff run signoff/$(ROW).toml --release --out build/signoff/$(ROW) > build/signoff/$(ROW).log 2>&1

# Eight-row switch bench, outside CI
include tests/switch.mk

# Scan chains, scan and reset simulation, and the project's own layout checks
include tests/scan.mk
include tests/checks.mk
include tests/freeze.mk
include tests/mends.mk
include flow/handoff.mk
