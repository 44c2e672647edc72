# Hand-off views of both levels from their final databases, the chain descriptions, and the
# checks of both

HANDOFF_DIR := build/handoff
HANDOFF_ROW_SOURCE := $(ROW_DIR)
SCAN_DESCRIPTION_DIR := build/scan_description
SCAN_DOC_DIR := doc/scan
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture

# The hand-off reads the final databases as they stand and builds none of them, so that it
# never starts a layout run. They are named by their full path, which no rule of the flow
# has, and their dates alone decide what is written again.
HANDOFF_DB_$(TILE) := $(CURDIR)/$(TILE_DIR)/routed.odb
HANDOFF_DB_$(ROW) := $(CURDIR)/$(HANDOFF_ROW_SOURCE)/final.odb
HANDOFF_GDS_$(TILE) := $(CURDIR)/$(TILE_DIR)/final.gds
HANDOFF_GDS_$(ROW) := $(CURDIR)/$(HANDOFF_ROW_SOURCE)/final.gds
HANDOFF_TILE_VIEWS := $(foreach view,$(TILE_VIEWS),$(CURDIR)/$(view))

# The row reads the tile's views that its layout and sign-off read.
HANDOFF_VIEWS_$(TILE) :=
HANDOFF_VIEWS_$(ROW) := VIEWS=$(ROW_VIEWS)
HANDOFF_NEEDS_$(TILE) :=
HANDOFF_NEEDS_$(ROW) := $(HANDOFF_TILE_VIEWS)

# The tile's model keeps scan_en free, as the view that the row reads does. The row's model
# is of the functional mode.
HANDOFF_MODEL_SDC_$(TILE) := $(TILE)_layout.sdc
HANDOFF_MODEL_SDC_$(ROW) := $(ROW)_func.sdc

# the mode's constraint files as the sign-off configuration lists them
HANDOFF_MODE_SDC = $(shell python3 -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2])))' signoff/$(1).toml $(2))
HANDOFF_MODE_OF = $(word 1,$(subst _, ,$(1)))
HANDOFF_CORNER_OF = $(word 2,$(subst _, ,$(1)))

# Runs a step into its log and keeps its time in seconds beside it. The recipe fails where
# the step does, and then shows the log's end.
HANDOFF_STEP = @mkdir -p $(HANDOFF_LOGS); start=$$(date +%s); status=0; \
  $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee $(HANDOFF_LOGS)/$(1).time; \
  if [ $$status -ne 0 ]; then tail -n 5 $(HANDOFF_LOGS)/$(1).log; exit 1; fi

HANDOFF_RUN = TOP=$(1) DB=$(HANDOFF_DB_$(1)) OUT=$(HANDOFF_DIR)/$(1) $(HANDOFF_VIEWS_$(1)) $(LAYOUT_RUN)

# The views of one level
define HANDOFF_LEVEL
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_GDS_$(1))
	$$(call HANDOFF_STEP,$(1)_gds,mkdir -p $$(@D) && cp $$< $$@)

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v &: \
  $(HANDOFF_DB_$(1)) $(HANDOFF_NEEDS_$(1)) flow/handoff_views.tcl flow/settings.tcl
	$$(call HANDOFF_STEP,$(1)_views,$$(call HANDOFF_RUN,$(1)) flow/handoff_views.tcl)

# SPEF and Liberty, a session for each corner
$(HANDOFF_DIR)/$(1)/$(1)_%.spef $(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DB_$(1)) $(HANDOFF_NEEDS_$(1)) \
  $(HANDOFF_MODEL_SDCS) flow/handoff_corner.tcl flow/handoff_kit.tcl flow/settings.tcl
	$$(call HANDOFF_STEP,$(1)_$$*,CORNER=$$* MODEL_SDC=$(HANDOFF_DIR)/model_sdc/$(HANDOFF_MODEL_SDC_$(1)) \
	  $$(call HANDOFF_RUN,$(1)) flow/handoff_corner.tcl)

# each mode's constraints at each corner, a session each
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DB_$(1)) $(HANDOFF_NEEDS_$(1)) \
  $(HANDOFF_DIR)/$(1)/$(1)_$$$$(call HANDOFF_CORNER_OF,$$$$*).spef \
  $$$$(call HANDOFF_MODE_SDC,$(1),$$$$(call HANDOFF_MODE_OF,$$$$*)) flow/handoff_sdc.tcl flow/handoff_kit.tcl
	$$(call HANDOFF_STEP,$(1)_$$*,MODE=$$(call HANDOFF_MODE_OF,$$*) CORNER=$$(call HANDOFF_CORNER_OF,$$*) \
	  MODE_SDC="$$(call HANDOFF_MODE_SDC,$(1),$$(call HANDOFF_MODE_OF,$$*))" \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$(call HANDOFF_CORNER_OF,$$*).spef $$(call HANDOFF_RUN,$(1)) flow/handoff_sdc.tcl)

$(HANDOFF_DIR)/$(1)/$(1)_chains.txt: $(SCAN_DESCRIPTION_DIR)/$(1)_chains.txt
	mkdir -p $$(@D) && cp $$< $$@

HANDOFF_FILES_$(1) := $(foreach view,gds lef v pg.v,$(HANDOFF_DIR)/$(1)/$(1).$(view)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc)) \
  $(HANDOFF_DIR)/$(1)/$(1)_chains.txt
endef

# The model's constraints: copies without the set_driving_cell lines, side by side so that
# each still finds the files it sources
HANDOFF_MODEL_SDCS := $(patsubst constraints/%,$(HANDOFF_DIR)/model_sdc/%,$(wildcard constraints/*.sdc))

$(HANDOFF_DIR)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell ' $< > $@

# Chain descriptions from the final databases
SCAN_DESCRIBE = python3 scripts/chain_report.py describe

$(SCAN_DESCRIPTION_DIR)/%/trace.csv: $$(HANDOFF_DB_$$*) scripts/chain_report.tcl
	@mkdir -p $(@D)
	$(call HANDOFF_STEP,$*_trace,DB=$< OUT=$@ $(LAYOUT_RUN) scripts/chain_report.tcl)

$(SCAN_DESCRIPTION_DIR)/$(TILE)_chains.txt: $(SCAN_DESCRIPTION_DIR)/$(TILE)/trace.csv scripts/chain_report.py
	$(SCAN_DESCRIBE) --design $(TILE) --trace $< --database $(TILE_DIR)/routed.odb \
	  --csv $(SCAN_DESCRIPTION_DIR)/$(TILE)/chains.csv --text $@

$(SCAN_DESCRIPTION_DIR)/$(ROW)_chains.txt $(SCAN_DESCRIPTION_DIR)/$(ROW)_chain_order.csv &: \
  $(SCAN_DESCRIPTION_DIR)/$(ROW)/trace.csv $(SCAN_DESCRIPTION_DIR)/$(TILE)_chains.txt scripts/chain_report.py \
  constraints/$(ROW)_shift.sdc
	$(SCAN_DESCRIBE) --design $(ROW) --trace $< --database $(HANDOFF_ROW_SOURCE)/final.odb \
	  --tile $(SCAN_DESCRIPTION_DIR)/$(TILE)/chains.csv --shift-sdc constraints/$(ROW)_shift.sdc \
	  --csv $(SCAN_DESCRIPTION_DIR)/$(ROW)/chains.csv --order $(SCAN_DESCRIPTION_DIR)/$(ROW)_chain_order.csv \
	  --text $(SCAN_DESCRIPTION_DIR)/$(ROW)_chains.txt

$(eval $(call HANDOFF_LEVEL,$(TILE)))
$(eval $(call HANDOFF_LEVEL,$(ROW)))
HANDOFF_FILES := $(HANDOFF_FILES_$(TILE)) $(HANDOFF_FILES_$(ROW)) $(HANDOFF_DIR)/$(ROW)/$(ROW)_chain_order.csv

$(HANDOFF_DIR)/$(ROW)/$(ROW)_chain_order.csv: $(SCAN_DESCRIPTION_DIR)/$(ROW)_chain_order.csv
	mkdir -p $(@D) && cp $< $@

.PHONY: handoff handoff_liberty handoff_bad scan_description scan_description_check scan_description_bad

handoff: $(HANDOFF_DIR)/MANIFEST.txt handoff_liberty
	@cat $(HANDOFF_LOGS)/*.time

HANDOFF_SOURCES := $(TILE_DIR)/routed.odb $(TILE_DIR)/final.gds $(HANDOFF_ROW_SOURCE)/final.odb $(HANDOFF_ROW_SOURCE)/final.gds $(TILE_VIEWS)

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --out $@ $(foreach source,$(HANDOFF_SOURCES),--source $(source)) $(HANDOFF_FILES)

# The insertion delay in each level's timing models
HANDOFF_LIBERTY = python3 scripts/handoff_liberty.py

handoff_liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TILE)/$(TILE)_$(corner).lib $(HANDOFF_DIR)/$(ROW)/$(ROW)_$(corner).lib)
	@mkdir -p $(HANDOFF_LOGS)
	status=0; $(HANDOFF_LIBERTY) $(filter %.lib,$^) > $(HANDOFF_LOGS)/liberty.log || status=$$?; \
	  cat $(HANDOFF_LOGS)/liberty.log; exit $$status

# The Liberty check must fail on a tile model written with an ideal clock, on one whose clk
# pin has lost its clock tree delays, and on one that ends halfway.
HANDOFF_BAD := $(HANDOFF_DIR)/bad

$(HANDOFF_BAD)/$(TILE)_SS_ideal.lib: $(HANDOFF_DB_$(TILE)) $(HANDOFF_MODEL_SDCS) \
  tests/cases/handoff_ideal_clock.tcl flow/handoff_kit.tcl
	@mkdir -p $(@D)
	CORNER=SS MODEL_SDC=$(HANDOFF_DIR)/model_sdc/$(HANDOFF_MODEL_SDC_$(TILE)) TOP=$(TILE) DB=$(HANDOFF_DB_$(TILE)) OUT=$(@D) \
	  $(LAYOUT_RUN) tests/cases/handoff_ideal_clock.tcl > $(@D)/ideal_clock.log 2>&1

$(HANDOFF_BAD)/$(ROW)_SS_no_tree.lib $(HANDOFF_BAD)/$(ROW)_SS_cut.lib &: $(HANDOFF_DIR)/$(ROW)/$(ROW)_SS.lib tests/cases/handoff_liberty_cases.py
	@mkdir -p $(@D)
	python3 tests/cases/handoff_liberty_cases.py $< $(HANDOFF_BAD)/$(ROW)_SS_no_tree.lib $(HANDOFF_BAD)/$(ROW)_SS_cut.lib

handoff_bad: $(HANDOFF_BAD)/$(TILE)_SS_ideal.lib $(HANDOFF_BAD)/$(ROW)_SS_no_tree.lib $(HANDOFF_BAD)/$(ROW)_SS_cut.lib
	! $(HANDOFF_LIBERTY) $(HANDOFF_BAD)/$(TILE)_SS_ideal.lib > $(HANDOFF_BAD)/ideal.log 2>&1
	grep "^handoff_liberty: FAIL" $(HANDOFF_BAD)/ideal.log
	grep -q "clk has no clock insertion" $(HANDOFF_BAD)/ideal.log
	! $(HANDOFF_LIBERTY) $(HANDOFF_BAD)/$(ROW)_SS_no_tree.lib > $(HANDOFF_BAD)/no_tree.log 2>&1
	grep "^handoff_liberty: FAIL" $(HANDOFF_BAD)/no_tree.log
	grep -q "clk has no min_clock_tree_path" $(HANDOFF_BAD)/no_tree.log
	! $(HANDOFF_LIBERTY) $(HANDOFF_BAD)/$(ROW)_SS_cut.lib > $(HANDOFF_BAD)/cut.log 2>&1
	grep "^handoff_liberty: FAIL" $(HANDOFF_BAD)/cut.log
	grep -q "can't be parsed" $(HANDOFF_BAD)/cut.log

# The committed descriptions must equal what the final databases give.
SCAN_DESCRIPTIONS := $(TILE)_chains.txt $(ROW)_chains.txt
SCAN_DESCRIPTION_SAME = cmp -s $(1) $(2) || { echo "scan_description: FAIL $(1) differs from $(2)"; exit 1; }

scan_description: $(foreach file,$(SCAN_DESCRIPTIONS),$(SCAN_DESCRIPTION_DIR)/$(file))

scan_description_check: scan_description
	@for file in $(SCAN_DESCRIPTIONS); do $(call SCAN_DESCRIPTION_SAME,$(SCAN_DOC_DIR)/$$file,$(SCAN_DESCRIPTION_DIR)/$$file); done
	@echo "scan_description: PASS $(SCAN_DOC_DIR) equals the description of the final databases"

# The comparison must fail on a copy of the row's description with two flops of a chain swapped.
scan_description_bad: scan_description
	@mkdir -p $(SCAN_DESCRIPTION_DIR)/bad
	python3 tests/cases/scan_description_swap.py $(SCAN_DESCRIPTION_DIR)/$(ROW)_chains.txt $(SCAN_DESCRIPTION_DIR)/bad/$(ROW)_chains.txt
	! ( $(call SCAN_DESCRIPTION_SAME,$(SCAN_DOC_DIR)/$(ROW)_chains.txt,$(SCAN_DESCRIPTION_DIR)/bad/$(ROW)_chains.txt) ) \
	  > $(SCAN_DESCRIPTION_DIR)/bad/check.log
	cat $(SCAN_DESCRIPTION_DIR)/bad/check.log
	grep -q "scan_description: FAIL $(SCAN_DOC_DIR)/$(ROW)_chains.txt differs" $(SCAN_DESCRIPTION_DIR)/bad/check.log
