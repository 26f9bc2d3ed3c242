# ============================================================================
# Makefile
# Builds and runs the Murphi ordering models
# ============================================================================

BUILD      ?= $(abspath ../build/model)
RUMUR      ?= rumur
CC         ?= gcc
THREADS    ?= 2
TIME_LIMIT ?= 300

# Unpacked states take more memory and check about a fifth faster.
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --pack-state off
CFLAGS      = -std=c11 -O2 -mcx16
LDLIBS      = -lpthread

MODELS       = iqe_messages iqe_tag_port
BAD_MESSAGES = 1 2 3
BAD_TAG_PORT = 1 2 3 4 5 6 7 8 9

GOOD_RUNS = $(addsuffix .v0.pass,$(addprefix $(BUILD)/,$(MODELS)))
BAD_RUNS  = $(foreach v,$(BAD_MESSAGES),$(BUILD)/iqe_messages.v$(v).caught) \
            $(foreach v,$(BAD_TAG_PORT),$(BUILD)/iqe_tag_port.v$(v).caught)

.PHONY: all bad clean
.SECONDARY:

all: $(GOOD_RUNS)

bad: $(BAD_RUNS)

# ---------------------------------------------------------------- variants
# The variant number replaces the VARIANT constant of the model.
$(BUILD)/iqe_messages.v%.m: iqe_messages.m | $(BUILD)
	sed -E 's/^( +VARIANT +: +)0;/\1$*;/' $< > $@
	grep -Eq '^ +VARIANT +: +$*;' $@

$(BUILD)/iqe_tag_port.v%.m: iqe_tag_port.m | $(BUILD)
	sed -E 's/^( +VARIANT +: +)0;/\1$*;/' $< > $@
	grep -Eq '^ +VARIANT +: +$*;' $@

# ---------------------------------------------------------------- verifier
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# ---------------------------------------------------------------- runs
# A good run passes only on a clean finish within the time limit.
$(BUILD)/%.v0.pass: $(BUILD)/%.v0.exe
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.v0.log 2>&1; status=$$?; \
	echo "$*: $$(grep -A2 'Status:' $(BUILD)/$*.v0.log | tail -1 | sed 's/^[[:space:]]*//'), $$(grep -A2 'State Space' $(BUILD)/$*.v0.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.v0.log; then \
	  echo "FAIL $*: exit $$status, see $(BUILD)/$*.v0.log"; exit 1; fi
	touch $@

# A bad run counts only when the verifier reports an error, not a time-out.
$(BUILD)/%.caught: $(BUILD)/%.exe
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(BUILD)/$*.log; then \
	  echo "NOT CAUGHT $*: exit $$status, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "caught $*: $$(grep -m1 -A2 'error trace for the error' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
