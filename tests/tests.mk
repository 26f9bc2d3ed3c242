# ============================================================================
# tests.mk
# Scan shift simulation of the placed and final netlists
# ============================================================================

SCAN_SHIFT_DIR    := $(BUILD)/scan_shift
SCAN_SHIFT_PLACE  := $(SCAN_SHIFT_DIR)/place
SCAN_SHIFT_TB     := tests/scan_shift/iqe_scan_shift_tb.sv
SCAN_SHIFT_CHAINS := 9
SCAN_SHIFT_SEED   ?= 1
SCAN_CUT_CHAIN    ?= 3
SCAN_CUT_MODE     ?= tie

.PHONY: scan-shift scan-shift-cut

# ---------------------------------------------------------------- placed netlist
# The database and its log are copied together first, because a later stage
# can rebuild the placement while the simulation runs.
$(SCAN_SHIFT_PLACE)/$(DESIGN)_placed.v: $(PLACE_ODB)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(PLACE_ODB) $(PLACE_DIR)/place.log $(@D)/
	$(call run_placed_netlist,$(@D)/$(DESIGN).odb,$@)

# ---------------------------------------------------------------- simulation
# $(call scan_shift_run,NETLIST,RUN_DIR)
# The stitched lengths reach the bench as plusargs in the file list, and the
# simulator's exit status is kept for the target to judge.
define scan_shift_run
rm -rf $(2)
mkdir -p $(2)
python3 tests/scan_shift/cell_models.py $(1) $(2)/cells.v
awk '/^scan_stitch: chain / { \
       if (NF != 7 || $$6 !~ /^[0-9]+$$/ || $$7 != "flops") { print "unparsed: " $$0 > "/dev/stderr"; exit 1 } \
       print "+scan_length_" $$3 "=" $$6 }' $(SCAN_SHIFT_PLACE)/place.log > $(2)/lengths.f
test "$$(wc -l < $(2)/lengths.f)" -eq $(SCAN_SHIFT_CHAINS) \
  || { echo "scan_shift: $(SCAN_SHIFT_CHAINS) chains expected in the place log" >&2; exit 1; }
printf '%s\n' rtl/iqe_pkg.sv $(2)/cells.v tb/macros/*.sv $(1) $(SCAN_SHIFT_TB) > $(2)/files.f
cat $(2)/lengths.f >> $(2)/files.f
$(call run_simulation,$(2)/files.f,iqe_scan_shift_tb,$(SCAN_SHIFT_SEED)) > $(2)/run.log 2>&1 \
  && echo 0 > $(2)/status || echo $$? > $(2)/status
grep "scan_shift:" $(2)/run.log || true
endef

scan-shift: $(SCAN_SHIFT_PLACE)/$(DESIGN)_placed.v
	$(call scan_shift_run,$<,$(SCAN_SHIFT_DIR)/placed)
	test "$$(cat $(SCAN_SHIFT_DIR)/placed/status)" -eq 0 \
	  && test "$$(tail -n 1 $(SCAN_SHIFT_DIR)/placed/run.log)" = "SCAN SHIFT PASS" \
	  || { tail -20 $(SCAN_SHIFT_DIR)/placed/run.log; exit 1; }
	@echo "SCAN SHIFT PASS"

# ---------------------------------------------------------------- broken chain
# The same bench on a copy with one chain cut in the middle must fail on that
# chain alone.
SCAN_CUT_DIR := $(SCAN_SHIFT_DIR)/cut

scan-shift-cut: $(SCAN_SHIFT_PLACE)/$(DESIGN)_placed.v
	mkdir -p $(SCAN_CUT_DIR)
	python3 tests/scan_shift/cut_chain.py $< $(SCAN_CUT_DIR)/$(DESIGN)_cut.v \
	  --chain $(SCAN_CUT_CHAIN) --mode $(SCAN_CUT_MODE)
	$(call scan_shift_run,$(SCAN_CUT_DIR)/$(DESIGN)_cut.v,$(SCAN_CUT_DIR)/run)
	test "$$(cat $(SCAN_CUT_DIR)/run/status)" -ne 0 \
	  && test "$$(tail -n 1 $(SCAN_CUT_DIR)/run/run.log)" = "SCAN SHIFT FAIL" \
	  && grep -q "^scan_shift: $(SCAN_SHIFT_CHAINS) chains, .*, 1 failed$$" $(SCAN_CUT_DIR)/run/run.log \
	  && grep -q "scan_shift: chain $(SCAN_CUT_CHAIN) .* FAIL$$" $(SCAN_CUT_DIR)/run/run.log \
	  || { echo "scan_shift: the cut in chain $(SCAN_CUT_CHAIN) was not caught" >&2; exit 1; }
	@echo "SCAN SHIFT CUT CAUGHT"

# ---------------------------------------------------------------- final netlist
# The routed netlist keeps the stitched chains, with the buffers that the
# clock tree stage and hold repair put on the scan paths. It is copied first,
# like the placed one, because a later build can rewrite the final stage.
SCAN_SHIFT_FINAL := $(SCAN_SHIFT_DIR)/final_netlist

.PHONY: scan-shift-final

scan-shift-final: $(SCAN_SHIFT_PLACE)/$(DESIGN)_placed.v $(FINAL_ODB)
	rm -rf $(SCAN_SHIFT_FINAL)
	mkdir -p $(SCAN_SHIFT_FINAL)
	cp $(FINAL_DIR)/$(DESIGN).v $(SCAN_SHIFT_FINAL)/$(DESIGN)_final.v
	$(call scan_shift_run,$(SCAN_SHIFT_FINAL)/$(DESIGN)_final.v,$(SCAN_SHIFT_DIR)/final)
	test "$$(cat $(SCAN_SHIFT_DIR)/final/status)" -eq 0 \
	  && test "$$(tail -n 1 $(SCAN_SHIFT_DIR)/final/run.log)" = "SCAN SHIFT PASS" \
	  || { tail -20 $(SCAN_SHIFT_DIR)/final/run.log; exit 1; }
	@echo "SCAN SHIFT PASS (final netlist)"
