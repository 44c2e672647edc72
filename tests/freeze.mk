# Counter freeze: the register file's freeze assertions and the bench's mutants of the freeze,
# on the row RTL as it stands

FREEZE_DIR := build/freeze
FREEZE_REGFILE := rtl/xbar_regfile.sv
FREEZE_RUN = +test=registers +then=freeze +period_ns=0.8888

$(FREEZE_DIR)/files.f: design.json
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@

# The assertions (the copies of FREEZE equal at every edge, a frozen counter held unless
# written) pass in the bench's freeze test and are seen to fail on two broken copies: tile 3's
# copy never written, and tile 5's flits not gated
.PHONY: freeze_asserts
FREEZE_ASSERT_DIR := $(FREEZE_DIR)/asserts
FREEZE_ASSERT_CASES := copy_unwritten flits_ungated
FREEZE_ASSERT_SED_copy_unwritten := s/end else if (write_ctrl) begin/end else if (write_ctrl \&\& c != 3) begin/
FREEZE_ASSERT_NAME_copy_unwritten := freeze_copies_equal
FREEZE_ASSERT_SED_flits_ungated := s/\& {2{~freeze_q}};/\& {2{~freeze_q | (c == 5)}};/
FREEZE_ASSERT_NAME_flits_ungated := frozen_count_holds

freeze_asserts: $(FREEZE_DIR)/files.f
	@mkdir -p $(FREEZE_ASSERT_DIR)
	$(call SIM_RTL,$<,xbar_row_tb,$(FREEZE_RUN)) > $(FREEZE_ASSERT_DIR)/rtl.log 2>&1 || { tail -20 $(FREEZE_ASSERT_DIR)/rtl.log; exit 1; }
	grep -q "^BENCH PASS" $(FREEZE_ASSERT_DIR)/rtl.log && ! grep -q "^BENCH FAIL" $(FREEZE_ASSERT_DIR)/rtl.log
	@for case in $(FREEZE_ASSERT_CASES); do \
	  mkdir -p $(FREEZE_ASSERT_DIR)/$$case; \
	  if [ $$case = copy_unwritten ]; then expr='$(FREEZE_ASSERT_SED_copy_unwritten)'; name=$(FREEZE_ASSERT_NAME_copy_unwritten); \
	  else expr='$(FREEZE_ASSERT_SED_flits_ungated)'; name=$(FREEZE_ASSERT_NAME_flits_ungated); fi; \
	  sed "$$expr" $(FREEZE_REGFILE) > $(FREEZE_ASSERT_DIR)/$$case/xbar_regfile.sv; \
	  ! cmp -s $(FREEZE_REGFILE) $(FREEZE_ASSERT_DIR)/$$case/xbar_regfile.sv || { echo "freeze_asserts: $$case changed nothing"; exit 1; }; \
	  sed "s#^$(FREEZE_REGFILE)\$$#$(FREEZE_ASSERT_DIR)/$$case/xbar_regfile.sv#" $< > $(FREEZE_ASSERT_DIR)/$$case/files.f; \
	  grep -qx "$(FREEZE_ASSERT_DIR)/$$case/xbar_regfile.sv" $(FREEZE_ASSERT_DIR)/$$case/files.f || exit 1; \
	  line=$$(grep -n "$$name:" $(FREEZE_ASSERT_DIR)/$$case/xbar_regfile.sv | cut -d: -f1); \
	  if $(call SIM_RTL,$(FREEZE_ASSERT_DIR)/$$case/files.f,xbar_row_tb,$(FREEZE_RUN)) > $(FREEZE_ASSERT_DIR)/$$case/sim.log 2>&1; then \
	    echo "freeze_asserts: $$case passed the bench"; exit 1; fi; \
	  grep -q "xbar_regfile.sv:$$line: .*assertion failed" $(FREEZE_ASSERT_DIR)/$$case/sim.log || { echo "freeze_asserts: $$case did not fail $$name"; exit 1; }; \
	  echo "freeze_asserts: $$case fails $$name (line $$line)"; \
	done

# Mutants of the freeze over the register file with its freeze assertions taken out, so that
# only the bench's own checks can kill them. The copy without the assertions and without a
# mutant must pass the bench, and every mutant must end in BENCH FAIL. A crash or a time-out
# kills nothing and fails the target.
.PHONY: freeze_mutants freeze_mutants_bad
FREEZE_MUTANT_DIR := $(FREEZE_DIR)/mutants
FREEZE_MUTANTS := none stop_early gate_late copy_unwritten strobe_ignored write_adds_flit copy_no_reset

$(FREEZE_MUTANT_DIR)/%/verdict: $(FREEZE_DIR)/files.f tests/cases/eco_freeze_mutants.py FORCE
	@mkdir -p $(@D); rm -f $@
	python3 tests/cases/eco_freeze_mutants.py $(FREEZE_REGFILE) $(@D) $* > $(@D)/what.txt
	sed "s#^$(FREEZE_REGFILE)\$$#$(@D)/xbar_regfile.sv#" $< > $(@D)/files.f
	grep -qx "$(@D)/xbar_regfile.sv" $(@D)/files.f
	status=0; timeout 3600 $(call SIM_RTL,$(@D)/files.f,xbar_row_tb,$(FREEZE_RUN)) > $(@D)/sim.log 2>&1 || status=$$?; \
	if grep -q "^BENCH PASS" $(@D)/sim.log && [ $$status = 0 ]; then verdict=passed; \
	elif grep -q "^BENCH FAIL" $(@D)/sim.log; then verdict="killed: $$(grep -m1 '^ERROR' $(@D)/sim.log | cut -c1-200)"; \
	else verdict="not judged: simulator status $$status, no bench verdict"; fi; \
	echo "$* $$verdict" > $@; cat $@

freeze_mutants: $(foreach m,$(FREEZE_MUTANTS),$(FREEZE_MUTANT_DIR)/$(m)/verdict)
	@cat $^ > $(FREEZE_MUTANT_DIR)/summary.txt
	@grep -q "^none passed" $(FREEZE_MUTANT_DIR)/summary.txt || { echo "freeze_mutants: the bench fails without a mutant"; exit 1; }
	@for m in $(filter-out none,$(FREEZE_MUTANTS)); do \
	  grep -q "^$$m killed" $(FREEZE_MUTANT_DIR)/summary.txt || { echo "freeze_mutants: $$m survives or was not judged"; exit 1; }; \
	done
	@echo "freeze_mutants: $(words $(filter-out none,$(FREEZE_MUTANTS))) mutants killed by the bench, none survives"

# The mutant target must fail on a survivor: an equivalent change stands in for one
freeze_mutants_bad: $(FREEZE_DIR)/files.f
	@mkdir -p $(FREEZE_DIR)/mutants_bad
	! $(MAKE) --no-print-directory FREEZE_MUTANT_DIR=$(FREEZE_DIR)/mutants_bad FREEZE_MUTANTS="none equivalent_probe" freeze_mutants > $(FREEZE_DIR)/mutants_bad/bad.log 2>&1
	grep -q "freeze_mutants: equivalent_probe survives" $(FREEZE_DIR)/mutants_bad/bad.log
	@echo "freeze_mutants_bad: the target fails on the surviving equivalent change"
