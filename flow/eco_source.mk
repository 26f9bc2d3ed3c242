# ============================================================================
# eco_source.mk
# Patched RTL and testbench of the release 1.2 ECO
# ============================================================================

# The released rtl/ and tb/ stay as they are. The ECO's RTL and testbench
# are a copy with the patches of eco/ applied, and their own design
# description points into that copy.
ECO_BUILD       := $(BUILD)/eco
ECO_SRC         := $(ECO_BUILD)/src
ECO_PATCHES     := eco/rtl.patch eco/tb.patch
ECO_DESIGN_JSON := $(ECO_BUILD)/design.json

.PHONY: eco-source

STAMP_INPUTS_eco_source = $(DESIGN_JSON) $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv) $(ECO_PATCHES) \
                          flow/scripts/eco_source.py flow/eco_source.mk

eco-source: $(ECO_DESIGN_JSON)

$(ECO_DESIGN_JSON): $(STAMP_DIR)/eco_source.sha
	mkdir -p $(ECO_BUILD)
	python3 flow/scripts/eco_source.py --out $(ECO_SRC) --json $@ $(ECO_PATCHES)
