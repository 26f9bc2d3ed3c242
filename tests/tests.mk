# ============================================================================
# tests.mk
# Scan shift of the netlists and toggle coverage of the RTL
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
# simulator's exit status is kept for the target to judge. They come from the
# placement log, or from the log that SCAN_LENGTHS_LOG names.
SCAN_LENGTHS_LOG ?= $(SCAN_SHIFT_PLACE)/place.log

define scan_shift_run
rm -rf $(2)
mkdir -p $(2)
python3 tests/scan_shift/cell_models.py $(1) $(2)/cells.v
awk '/^scan_stitch: chain / { \
       if (NF != 7 || $$6 !~ /^[0-9]+$$/ || $$7 != "flops") { print "unparsed: " $$0 > "/dev/stderr"; exit 1 } \
       print "+scan_length_" $$3 "=" $$6 }' $(SCAN_LENGTHS_LOG) > $(2)/lengths.f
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

# ============================================================================
# Toggle coverage
# ============================================================================

# The eleven bench runs of the design description, each with its activity
# for the DUT scope. The report counts every RTL bit that rose and fell in
# one run at least.
TOGGLE_DIR       := $(BUILD)/coverage
TOGGLE_RUNS_DIR  := $(TOGGLE_DIR)/runs
TOGGLE_REPORT    := $(TOGGLE_DIR)/toggle.rpt
TOGGLE_MISSES    := $(TOGGLE_DIR)/toggle_untoggled.txt
TOGGLE_MODELS    := $(wildcard tb/cells/*.sv tb/macros/*.sv)
TOGGLE_DUT       := dut
TOGGLE_WAVES_DIR := $(TOGGLE_DIR)/waves

BENCH_TOP       := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["timescale"])')
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk"))')

TOGGLE_SCRIPT = python3 tests/toggle/toggle_coverage.py --design $(DESIGN_JSON) --scope $(BENCH_TOP)/$(TOGGLE_DUT) \
                --models $(TOGGLE_MODELS) --threads $(THREADS)

.PHONY: toggle-coverage toggle-coverage-waves toggle-coverage-fail

# $(call toggle_runs,SIMULATION_MACRO,OUT_DIR,SUFFIX)
# One line a run (name, seed, plusargs) from the design description. A run
# counts only with exit status 0 and BENCH PASS in its log.
define toggle_runs
rm -rf $(2)
mkdir -p $(2)
python3 -c 'import json, re; \
  [print(re.search(r"\+test=(\w+)", p).group(1), re.search(r"\+seed=(\d+)", p).group(1), p, sep="\t") \
   for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' > $(2)/runs.tsv
printf '%s\n' $(RTL_FILES) $(TOGGLE_MODELS) $(BENCH_FILES) > $(2)/files.f
while IFS=$$'\t' read -r name seed plusargs; do \
  { cat $(2)/files.f; printf '%s\n' $$plusargs +period_ns=$(BENCH_PERIOD_NS); } > $(2)/$$name.f; \
  $(call $(1),$(2)/$$name.f,$(BENCH_TOP),$$seed,$(BENCH_TIMESCALE),$(2)/$$name.$(3),$(BENCH_TOP).$(TOGGLE_DUT)) \
    > $(2)/$$name.log 2>&1 || { tail -20 $(2)/$$name.log; echo "toggle_coverage: run $$name failed"; exit 1; }; \
  grep -qx "BENCH PASS" $(2)/$$name.log || { tail -20 $(2)/$$name.log; echo "toggle_coverage: run $$name did not pass"; exit 1; }; \
  test -s $(2)/$$name.$(3) || { echo "toggle_coverage: run $$name wrote no $(3) file"; exit 1; }; \
  echo "toggle_coverage: run $$name passed"; \
done < $(2)/runs.tsv
endef

toggle-coverage:
	$(call toggle_runs,run_simulation_activity,$(TOGGLE_RUNS_DIR),saif)
	$(TOGGLE_SCRIPT) --activity-dir $(TOGGLE_RUNS_DIR) --commit $$(git describe --always --dirty --abbrev=7) \
	  --report $(TOGGLE_REPORT) --untoggled $(TOGGLE_MISSES)

# ---------------------------------------------------------------- waveform cross-check
# The same runs dumped as waveforms, to count rises and falls apart where
# the activity gives only their sum.
toggle-coverage-waves: toggle-coverage
	$(call toggle_runs,run_simulation_waveform,$(TOGGLE_WAVES_DIR),vcd)
	$(TOGGLE_SCRIPT) --activity-dir $(TOGGLE_RUNS_DIR) --waveform-dir $(TOGGLE_WAVES_DIR) \
	  --commit $$(git describe --always --dirty --abbrev=7) \
	  --report $(TOGGLE_DIR)/toggle_waves.rpt --untoggled $(TOGGLE_DIR)/toggle_waves_untoggled.txt
	rm -f $(TOGGLE_WAVES_DIR)/*.vcd

# ---------------------------------------------------------------- bad inputs
# Each case is a copy of the real runs' folder with one fault, so that only
# the fault differs. The waveform case gives every run the first half of one
# dump.
TOGGLE_BAD_DIR := $(TOGGLE_DIR)/bad_inputs

# $(call toggle_bad_copy,CASE)
toggle_bad_copy = mkdir -p $(TOGGLE_BAD_DIR)/$(1) && ln -sf $(abspath $(TOGGLE_RUNS_DIR))/*.saif $(TOGGLE_BAD_DIR)/$(1)/

# $(call toggle_bad_run,CASE,EXTRA)
toggle_bad_run = $(TOGGLE_SCRIPT) --activity-dir $(TOGGLE_BAD_DIR)/$(1) $(2) --report $(TOGGLE_BAD_DIR)/$(1).rpt \
                 --untoggled $(TOGGLE_BAD_DIR)/$(1).txt > $(TOGGLE_BAD_DIR)/$(1).log 2>&1

toggle-coverage-fail: toggle-coverage
	rm -rf $(TOGGLE_BAD_DIR)
	mkdir -p $(TOGGLE_BAD_DIR)
	$(call toggle_bad_copy,cut)
	rm $(TOGGLE_BAD_DIR)/cut/regs.saif
	head -n 20000 $(TOGGLE_RUNS_DIR)/regs.saif > $(TOGGLE_BAD_DIR)/cut/regs.saif
	$(call toggle_bad_copy,garbled)
	rm $(TOGGLE_BAD_DIR)/garbled/regs.saif
	awk '!done && NR > 5000 && /\(TC [0-9]+\)\)$$/ { sub(/\(TC [0-9]+\)/, "(TC lots)"); done = 1 } { print }' \
	  $(TOGGLE_RUNS_DIR)/regs.saif > $(TOGGLE_BAD_DIR)/garbled/regs.saif
	$(call toggle_bad_copy,missing)
	rm $(TOGGLE_BAD_DIR)/missing/axi_stress.saif
	$(call toggle_bad_copy,times)
	rm $(TOGGLE_BAD_DIR)/times/ring.saif
	awk '!done && NR > 5000 && /\(T0 [0-9]+\)/ { match($$0, /\(T0 [0-9]+\)/); \
	  $$0 = substr($$0, 1, RSTART + 3) (substr($$0, RSTART + 4, RLENGTH - 5) + 1) substr($$0, RSTART + RLENGTH - 1); done = 1 } \
	  { print }' $(TOGGLE_RUNS_DIR)/ring.saif > $(TOGGLE_BAD_DIR)/times/ring.saif
	$(call toggle_bad_copy,short)
	rm $(TOGGLE_BAD_DIR)/short/opcodes.saif
	awk '!done && NR > 5000 && /\(TC [0-9]+\)\)$$/ { done = 1; next } { print }' \
	  $(TOGGLE_RUNS_DIR)/opcodes.saif > $(TOGGLE_BAD_DIR)/short/opcodes.saif
	$(call toggle_bad_copy,tie)
	rm $(TOGGLE_BAD_DIR)/tie/sync.saif
	awk '/^\(INSTANCE $(TOGGLE_DUT)$$/ { top = 1 } top && /^\(scan_en \(T0 [0-9]+\) \(T1 0\)/ { \
	  split($$0, field, /[ ()]+/); $$0 = "(scan_en (T0 " field[4] - 1000 ") (T1 1000) (TX " field[8] ") (TC 2))"; top = 0 } \
	  { print }' $(TOGGLE_RUNS_DIR)/sync.saif > $(TOGGLE_BAD_DIR)/tie/sync.saif
	mkdir -p $(TOGGLE_BAD_DIR)/waves_cut
	printf '%s\n' $(RTL_FILES) $(TOGGLE_MODELS) $(BENCH_FILES) +test=regs +seed=1 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(TOGGLE_BAD_DIR)/waves_cut/regs.f
	$(call run_simulation_waveform,$(TOGGLE_BAD_DIR)/waves_cut/regs.f,$(BENCH_TOP),1,$(BENCH_TIMESCALE),\
	  $(TOGGLE_BAD_DIR)/waves_cut/full.vcd) > $(TOGGLE_BAD_DIR)/waves_cut/regs.log 2>&1
	head -c $$(( $$(stat -c %s $(TOGGLE_BAD_DIR)/waves_cut/full.vcd) / 2 )) $(TOGGLE_BAD_DIR)/waves_cut/full.vcd \
	  | sed '$$d' > $(TOGGLE_BAD_DIR)/waves_cut/cut.vcd
	rm $(TOGGLE_BAD_DIR)/waves_cut/full.vcd
	cut -f1 $(TOGGLE_RUNS_DIR)/runs.tsv | while read -r name; do ln -sf cut.vcd $(TOGGLE_BAD_DIR)/waves_cut/$$name.vcd; done
	misses=0; passes=0; \
	$(call expect_failure,toggle_coverage cut activity,was cut off,$(TOGGLE_BAD_DIR)/cut.log,\
	  $(call toggle_bad_run,cut)); \
	$(call expect_failure,toggle_coverage garbled transition count,is not a number,$(TOGGLE_BAD_DIR)/garbled.log,\
	  $(call toggle_bad_run,garbled)); \
	$(call expect_failure,toggle_coverage missing run,missing activity,$(TOGGLE_BAD_DIR)/missing.log,\
	  $(call toggle_bad_run,missing)); \
	$(call expect_failure,toggle_coverage times off by 1 ps,do not add up,$(TOGGLE_BAD_DIR)/times.log,\
	  $(call toggle_bad_run,times)); \
	$(call expect_failure,toggle_coverage run with one bit fewer,lists other nets,$(TOGGLE_BAD_DIR)/short.log,\
	  $(call toggle_bad_run,short)); \
	$(call expect_failure,toggle_coverage tied scan_en that toggles,taken as tied,$(TOGGLE_BAD_DIR)/tie.log,\
	  $(call toggle_bad_run,tie)); \
	$(call expect_failure,toggle_coverage cut waveform,was cut off,$(TOGGLE_BAD_DIR)/waves.log,\
	  $(call toggle_bad_copy,waves) && \
	  $(call toggle_bad_run,waves,--waveform-dir $(TOGGLE_BAD_DIR)/waves_cut)); \
	echo "toggle_coverage_fail: $$passes passed, $$misses failed"; \
	test $$misses -eq 0


# ============================================================================
# Bench on the synthesized netlist
# ============================================================================

# Every bench run on the synthesized netlist with the kit's cell models in
# the event-driven simulator, as a check beside sign-off's gate-level runs.
# The runs go side by side, one thread each, and each passes with exit
# status 0 and BENCH PASS as its last bench line.
GATESIM_DIR := $(BUILD)/gatesim_synth

.PHONY: gatesim-synth gatesim-synth-fail

# $(call gatesim_runs,NETLIST,OUT_DIR,ONLY)
define gatesim_runs
rm -rf $(2)
mkdir -p $(2)
python3 tests/scan_shift/cell_models.py $(1) $(2)/cells.v
python3 tests/gatesim/run_lists.py --design $(DESIGN_JSON) --netlist $(1) --cells $(2)/cells.v --only "$(3)" --out $(2)
for run in $$(cat $(2)/runs.txt); do \
  { $(call run_simulation,$(2)/$$run.f,$(BENCH_TOP),1) > $(2)/$$run.log 2>&1 \
    && echo 0 > $(2)/$$run.status || echo $$? > $(2)/$$run.status; } & \
done; wait
for run in $$(cat $(2)/runs.txt); do \
  if test "$$(cat $(2)/$$run.status)" -eq 0 && test "$$(grep '^BENCH ' $(2)/$$run.log | tail -n 1)" = "BENCH PASS"; then \
    echo "gatesim_synth: $$run PASS"; else echo "gatesim_synth: $$run FAIL"; fi; \
done | tee $(2)/verdicts.txt
endef

gatesim-synth: $(SYNTH_NET)
	$(call gatesim_runs,$(SYNTH_NET),$(GATESIM_DIR),)
	! grep -q " FAIL$$" $(GATESIM_DIR)/verdicts.txt
	@echo "GATESIM SYNTH PASS: $$(wc -l < $(GATESIM_DIR)/verdicts.txt) runs"

# The tag clear's done flop with its data input tied low keeps the lookup
# port from ever becoming ready, so the register run must fail. Cell models
# of a coarser precision than the bench's must be refused.
GATESIM_BAD_DIR := $(BUILD)/gatesim_synth_bad

gatesim-synth-fail: $(SYNTH_NET)
	mkdir -p $(GATESIM_BAD_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  bad, count = re.subn(r"(u_tag_arb\.clear_done\S*\s*\([^;]*?\.D\()[^)]*\)", r"\g<1>1'"'"'b0)", text); \
	  count == 1 or sys.exit("gatesim_synth: clear_done flop not found once"); open(sys.argv[2], "w").write(bad)' \
	  $(SYNTH_NET) $(GATESIM_BAD_DIR)/$(DESIGN)_bad.v
	$(call gatesim_runs,$(GATESIM_BAD_DIR)/$(DESIGN)_bad.v,$(GATESIM_BAD_DIR)/runs,test=regs)
	grep -q "test=regs,seed=1 FAIL$$" $(GATESIM_BAD_DIR)/runs/verdicts.txt \
	  || { echo "gatesim_synth: the tied clear_done flop was not caught" >&2; exit 1; }
	rm -rf $(GATESIM_BAD_DIR)/coarse
	mkdir -p $(GATESIM_BAD_DIR)/coarse
	sed 's|^`timescale 1ns/1ps|`timescale 1ns/10ps|' $(GATESIM_BAD_DIR)/runs/cells.v > $(GATESIM_BAD_DIR)/coarse/cells.v
	! python3 tests/gatesim/run_lists.py --design $(DESIGN_JSON) --netlist $(SYNTH_NET) \
	  --cells $(GATESIM_BAD_DIR)/coarse/cells.v --out $(GATESIM_BAD_DIR)/coarse > $(GATESIM_BAD_DIR)/coarse/run_lists.log
	grep -q "coarser than the bench's" $(GATESIM_BAD_DIR)/coarse/run_lists.log \
	  || { echo "gatesim_synth: cell models of 10 ps precision were not refused" >&2; exit 1; }
	@echo "GATESIM SYNTH FAULTS CAUGHT: tied flop, coarse timescale"
