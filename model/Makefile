# Protocol models, checked with Rumur

BUILD ?= ../build/model
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc

RUMURFLAGS = --threads $(THREADS) --pack-state off --colour off
CFLAGS = -std=c11 -O2 -mcx16
LDLIBS = -lpthread

PASSING = credit credit_r1 subswitch
FAILING = credit_full_depth credit_old_rule credit_r1_old_rule

.PHONY: all expected-failures clean
.SECONDARY:

all: $(PASSING:%=$(BUILD)/%.pass)

expected-failures: $(FAILING:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# model variants, each a copy with some constants replaced (NAME=VALUE)
setting_name = $(firstword $(subst =, ,$(1)))
setting_value = $(lastword $(subst =, ,$(1)))

define variant
sed $(foreach setting,$(2),-e 's/^  $(call setting_name,$(setting)) : .*;$$/  $(call setting_name,$(setting)) : $(call setting_value,$(setting));/') $(1) > $@.tmp
$(foreach setting,$(2),grep -q '^  $(call setting_name,$(setting)) : $(call setting_value,$(setting));$$' $@.tmp && ) mv $@.tmp $@
endef

$(BUILD)/credit.m: credit.m | $(BUILD)
	cp $< $@

$(BUILD)/credit_r1.m: credit.m | $(BUILD)
	$(call variant,$<,BUFFERS=2 LIMIT_MIN=DEPTH-1 LIMIT_MAX=DEPTH-1)

$(BUILD)/credit_full_depth.m: credit.m | $(BUILD)
	$(call variant,$<,WITHHOLD_AT_FULL_DEPTH=true)

$(BUILD)/credit_old_rule.m: credit.m | $(BUILD)
	$(call variant,$<,OLD_RULE=true)

$(BUILD)/credit_r1_old_rule.m: credit.m | $(BUILD)
	$(call variant,$<,BUFFERS=2 LIMIT_MIN=DEPTH-1 LIMIT_MAX=DEPTH-1 WITHHOLDING=false OLD_RULE=true)

$(BUILD)/subswitch.m: subswitch.m | $(BUILD)
	cp $< $@

# verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: install Debian's rumur package"; exit 1; }
	$(RUMUR) $(RUMURFLAGS) --quiet --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# A passing run must end with no error, and a failing one in a deadlock.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@echo "checking $*"
	@if $< > $(BUILD)/$*.log 2>&1 && grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: no error, $$(tail -n 1 $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"; \
	  touch $@; \
	else \
	  grep -A 2 'error trace for' $(BUILD)/$*.log; \
	  echo "$*: FAILED, see $(BUILD)/$*.log"; \
	  exit 1; \
	fi

$(BUILD)/%.fail: $(BUILD)/%.verifier
	@rm -f $@
	@echo "checking $* (a deadlock is expected)"
	@if $< > $(BUILD)/$*.log 2>&1; then \
	  echo "$*: FAILED, the expected deadlock was not found"; \
	  exit 1; \
	elif grep -A 2 'error trace for' $(BUILD)/$*.log | grep -q 'deadlock\|"progress possible" failed'; then \
	  echo "$*: deadlock found as expected, trace in $(BUILD)/$*.log"; \
	  touch $@; \
	else \
	  grep -A 2 'error trace for' $(BUILD)/$*.log; \
	  echo "$*: FAILED with another error than the expected deadlock"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
