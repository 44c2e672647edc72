# The bench's tests of the VC pointer and of the APB response across a core reset:
# make mends_sim on the RTL as it stands, make mends_bad on copies with the old logic put back,
# and on a copy with one term of the age rule stuck, which the row's mutant draw once left alive


MENDS_DIR ?= build/mends
MENDS_TESTS := row_buffer_pointer column_buffer_pointer vc_order apb_error_reset
MENDS_TIMEOUT ?= 1800
MENDS_RUN = timeout $(MENDS_TIMEOUT) $(call SIM_RTL,$(1),xbar_row_tb,+test=$(2) +period_ns=0.8888)

# Old logic by case: the file, the sed that puts it back, the lines that the sed must change,
# the tests run and the phrases of their ERROR lines, one list a test, separated by ';'
MENDS_BAD := shared_buffer input_port regfile age_term

MENDS_FILE_shared_buffer := rtl/xbar_shared_buffer.sv
MENDS_SED_shared_buffer := s/^      if (grant) begin$$/      if (\&allowed) begin/; s/^        prefer <= ~offer_vc;$$/        prefer <= ~prefer;/
MENDS_LINES_shared_buffer := 4
MENDS_RUNS_shared_buffer := row_buffer_pointer column_buffer_pointer vc_order
MENDS_ERROR_shared_buffer_row_buffer_pointer := row buffer 1 of tile 4: VC 1 flit [0-9]* of link_rx1 sampled at edge [0-9]* not on chan_tx4_4 after 11 edges
MENDS_ERROR_shared_buffer_column_buffer_pointer := column buffer 0 of tile 5: VC 0 flit [0-9]* of link_rx7 sampled at edge [0-9]* not on link_tx5 by edge
MENDS_ERROR_shared_buffer_vc_order := column buffer 6 of tile 2 to link_tx2: VCs of four rounds in the order 01 10 01 10;row buffer 1 of tile 5 to chan_tx5_3: VCs of four rounds in the order 01 10 01 10

MENDS_FILE_input_port := rtl/xbar_input_port.sv
MENDS_SED_input_port := s/^      if (|ready) begin$$/      if (\&ready) begin/; s/^        prefer <= ~send_vc;$$/        prefer <= ~prefer;/
MENDS_LINES_input_port := 4
MENDS_RUNS_input_port := vc_order
MENDS_ERROR_input_port_vc_order := input port 2 to tiles 3 and 6: VCs of four rounds in the order 01 10 01 10

# The core reset clears the response beside the acknowledge again. The quote of 1'b0 is
# matched by a dot and carried over by a group, so that the expression stays in single quotes.
MENDS_FILE_regfile := rtl/xbar_regfile.sv
MENDS_SED_regfile := /^      acknowledge_error <= collect_error;$$/d; s/^      acknowledge <= 1.b1;$$/&\n      acknowledge_error <= collect_error;/; 0,/^      acknowledge <= \(1.b0\);$$/s//&\n      acknowledge_error <= \1;/
MENDS_LINES_regfile := 3
MENDS_RUNS_regfile := apb_error_reset
MENDS_ERROR_regfile_apb_error_reset := APB write of 00009920 to 008 completed OKAY with a core reset from edge q + [0-9]*, the acknowledge rising at edge q + 5

# Slot 6 of VC 0 in a column buffer stops waiting for an older flit of its VC in slot 8: the
# flit behind the oldest then takes both slots, and the third flit is lost. slot_age's round
# with those slots fails on it.
MENDS_FILE_age_term := rtl/xbar_shared_buffer.sv
MENDS_SED_age_term := s/(candidate\[vc\]\[other\] & ~written_before\[pair_index(slot, other)\])/(candidate[vc][other] \& ~written_before[pair_index(slot, other)] \& !(DEPTH == 10 \&\& vc == 0 \&\& slot == 6 \&\& other == 8))/
MENDS_LINES_age_term := 2
MENDS_RUNS_age_term := slot_age
MENDS_ERROR_age_term_slot_age := column buffer 0 of tile 5: [0-3] of 4 VC 0 flits of link_rx7 on link_tx5 in order, with the flit behind the oldest in slot 8 and the next in slot 6

.PHONY: mends_sim mends_bad

$(MENDS_DIR)/files.f: design.json
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@

# Each test on the RTL as it stands ends in BENCH PASS with the simulator's status 0
$(MENDS_DIR)/sim/%.verdict: $(MENDS_DIR)/files.f FORCE
	@mkdir -p $(@D); rm -f $@
	@status=0; $(call MENDS_RUN,$<,$*) > $(@D)/$*.log 2>&1 || status=$$?; \
	if [ $$status = 0 ] && grep -q "^BENCH PASS" $(@D)/$*.log && ! grep -q "^BENCH FAIL" $(@D)/$*.log; then \
	  echo "$* passed" > $@; \
	elif grep -q "^BENCH FAIL" $(@D)/$*.log; then \
	  echo "$* failed: $$(grep -m1 '^ERROR' $(@D)/$*.log | cut -c1-200)" > $@; \
	else echo "$* not judged: simulator status $$status, no bench verdict" > $@; fi; cat $@

mends_sim: $(foreach test,$(MENDS_TESTS),$(MENDS_DIR)/sim/$(test).verdict)
	@cat $^ > $(MENDS_DIR)/sim/summary.txt
	@for test in $(MENDS_TESTS); do \
	  grep -q "^$$test passed" $(MENDS_DIR)/sim/summary.txt || { echo "mends_sim: $$test did not pass"; exit 1; }; \
	done
	@echo "mends_sim: $(words $(MENDS_TESTS)) tests pass"

# Each case's copy must change exactly its lines, and each of its tests must end in BENCH FAIL
# with every phrase of its ERROR list. A crash or a time-out has no verdict and fails.
$(MENDS_DIR)/bad/%/verdict: $(MENDS_DIR)/files.f FORCE
	@mkdir -p $(@D); rm -f $@
	sed '$(MENDS_SED_$*)' $(MENDS_FILE_$*) > $(@D)/$(notdir $(MENDS_FILE_$*))
	@changed=$$(diff $(MENDS_FILE_$*) $(@D)/$(notdir $(MENDS_FILE_$*)) | grep -c '^[<>]'); \
	[ "$$changed" = $(MENDS_LINES_$*) ] || { echo "mends_bad: $*: the copy changed $$changed lines of $(MENDS_FILE_$*), expected $(MENDS_LINES_$*)"; exit 1; }
	sed "s#^$(MENDS_FILE_$*)\$$#$(@D)/$(notdir $(MENDS_FILE_$*))#" $< > $(@D)/files.f
	grep -qx "$(@D)/$(notdir $(MENDS_FILE_$*))" $(@D)/files.f
	@status=0; for test in $(MENDS_RUNS_$*); do \
	  log=$(@D)/$$test.log; \
	  if $(call MENDS_RUN,$(@D)/files.f,$$test) > $$log 2>&1; then \
	    echo "mends_bad: $*: $$test passed the bench"; status=1; continue; fi; \
	  grep -q "^BENCH FAIL" $$log || { echo "mends_bad: $*: $$test has no bench verdict"; status=1; }; \
	done; exit $$status
	@status=0; $(foreach test,$(MENDS_RUNS_$*),$(call MENDS_EXPECT,$*,$(test))) exit $$status
	@echo "$* killed by $(MENDS_RUNS_$*)" > $@; cat $@

# Every phrase of the list must stand in an ERROR line of the test's log
MENDS_EXPECT = phrases='$(MENDS_ERROR_$(1)_$(2))'; IFS=';'; for phrase in $$phrases; do \
  grep -q "^ERROR.*$$phrase" $(MENDS_DIR)/bad/$(1)/$(2).log || { echo "mends_bad: $(1): $(2) did not fail with: $$phrase"; status=1; }; \
  done; unset IFS;

mends_bad: $(foreach case,$(MENDS_BAD),$(MENDS_DIR)/bad/$(case)/verdict)
	@cat $^
	@echo "mends_bad: $(words $(MENDS_BAD)) cases (the old logic, and a stuck term of the age rule) fail the bench"
