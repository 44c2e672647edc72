# Stord-XBAR: the tile from RTL through detailed placement, its checks and sign-off

include tools/tools.mk

TILE := xbar_tile
TILE_DIR := build/$(TILE)
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TILE).json"))["files"]))')
TILE_SDC := constraints/$(TILE)_func.sdc
TILE_SDC_FILES := $(TILE_SDC) constraints/$(TILE)_ports.sdc
RUN_LOG := build/flow/runs.txt

FLOW_COMMON := flow/common.tcl flow/settings.tcl
LAYPNR_STAGE = TOP=$(TILE) RESULTS=$(TILE_DIR) SDC=$(TILE_SDC) RUN_LOG=$(RUN_LOG) $(LAYPNR_RUN)

.PHONY: all tile synth floorplan scan pdn global stitch placed eqcheck early clean FORCE

all: tile

tile: placed

synth: $(TILE_DIR)/synth.v
floorplan: $(TILE_DIR)/floorplan.odb
scan: $(TILE_DIR)/scan.odb
pdn: $(TILE_DIR)/pdn.odb
global: $(TILE_DIR)/global.odb
stitch: $(TILE_DIR)/stitched.odb
placed: $(TILE_DIR)/placed.odb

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

.SECONDEXPANSION:
$(TILE_DIR)/stamps/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(TILE_DIR)/synth.v: $(TILE_DIR)/stamps/synth.sum
	@mkdir -p $(@D) $(dir $(RUN_LOG))
	RUN_LOG=$(RUN_LOG) $(GATESYN_RUN) tools/synth.tcl $(TILE) $(TILE_DIR) $(TILE_SDC) $(TILE_RTL) > $(TILE_DIR)/synth.log 2>&1

# layout stages
$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/stamps/floorplan.sum
	$(LAYPNR_STAGE) flow/floorplan.tcl > $(TILE_DIR)/floorplan.log 2>&1

$(TILE_DIR)/scan.odb: $(TILE_DIR)/stamps/scan.sum
	$(LAYPNR_STAGE) flow/scan.tcl > $(TILE_DIR)/scan.log 2>&1

$(TILE_DIR)/pdn.odb: $(TILE_DIR)/stamps/pdn.sum
	$(LAYPNR_STAGE) flow/pdn.tcl > $(TILE_DIR)/pdn.log 2>&1

$(TILE_DIR)/global.odb: $(TILE_DIR)/stamps/global.sum
	$(LAYPNR_STAGE) flow/global.tcl > $(TILE_DIR)/global.log 2>&1

$(TILE_DIR)/stitched.odb: $(TILE_DIR)/stamps/stitched.sum
	$(LAYPNR_STAGE) flow/stitch.tcl > $(TILE_DIR)/stitch.log 2>&1

$(TILE_DIR)/placed.odb: $(TILE_DIR)/stamps/placed.sum
	$(LAYPNR_STAGE) flow/detail.tcl > $(TILE_DIR)/detail.log 2>&1

# checks
eqcheck: $(TILE_DIR)/placed.odb
	$(EQCHECK_RUN) $(TILE) $(TILE_DIR) $(TILE_RTL)

early: $(TILE_DIR)/placed.odb
	$(PIN) signoff run signoff/$(TILE).toml --early $(TILE_DIR)/placed.def

clean:
	rm -rf $(TILE_DIR)

FORCE:
