# ============================================================================
# handoff.mk
# Hand-off view checks, margin table and kit hand-off
# ============================================================================

.PHONY: check-views check-handoff-fail model-corners model-corners-fail lef-check lef-check-fail margin-table \
        margin-table-fail kit-handoff

VIEWS_CHECK_DIR := $(CHECK_DIR)/views
VIEWS_CHECK_SDC ?= $(VIEWS_SDC)
VIEWS_CHECK_LIB ?= $(VIEWS_DIR)

# The layout tool and OpenSTA print warnings and errors in these forms.
LOG_FAULT := ^\[(WARNING|ERROR)|^(Warning|Error)[: ]

# $(call check_view,KIND,CORNER,SDC,VIEWS,LOG)
check_view = ( FLOW_TECH=$(TECH_TCL) CHECK_KIND=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_VIEWS=$(4) \
	$(call run_layout,flow/scripts/views_check.tcl,$(5)) ) > /dev/null 2>&1 || true

# A view passes only on its own verdict line and a log free of warnings and
# errors, so a crash or a message from the reader fails it.
# $(call view_verdict,LOG)
view_verdict = { \
	if grep -q '^views_check: FAIL' $(1); then grep '^views_check: FAIL' $(1); false; \
	elif grep -Eq '$(LOG_FAULT)' $(1); then \
	  echo "views_check: FAIL $$(basename $(1) .log) printed: $$(grep -Em1 '$(LOG_FAULT)' $(1))" | tee -a $(1); false; \
	elif grep -q '^views_check: .* read with' $(1); then grep -h '^views_check: .* read with' $(1); \
	else echo "views_check: FAIL $$(basename $(1) .log) ends without a verdict" | tee -a $(1); false; fi; }

# ============================================================================
# Hand-off views read alone
# ============================================================================

# Each constraints file is read with the kit's LEF and Liberty of its corner,
# the netlist and the parasitics, and each timing model with the abstract.
# The checks read the views and never name them as prerequisites.
check-views:
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0; \
	for sdc in $(VIEWS_CHECK_SDC); do \
	  name=$$(basename $$sdc .sdc); corner=$${name##*_}; log=$(VIEWS_CHECK_DIR)/$$name.log; \
	  $(call check_view,sdc,$$corner,$$sdc,$(VIEWS_DIR),$$log); \
	  $(call view_verdict,$$log) || status=1; \
	done; \
	for corner in ss tt ff; do \
	  log=$(VIEWS_CHECK_DIR)/model_$$corner.log; \
	  $(call check_view,model,$$corner,none,$(VIEWS_CHECK_LIB),$$log); \
	  $(call view_verdict,$$log) || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------- bad inputs
# The view check, the margin table and the cell lists are run on faulty
# copies of the real inputs and must fail each with its own message.
HANDOFF_BAD_DIR := $(CHECK_DIR)/handoff_bad

# The view check and its verdict as shell functions for the script. Only
# the script's command is echoed, since the functions run long.
export_view_check = check_view() { $(call check_view,"$$1","$$2","$$3","$$4","$$5"); }; \
	view_verdict() { $(call view_verdict,"$$1"); }; \
	export -f check_view view_verdict

check-handoff-fail:
	@$(export_view_check); set -x; bash flow/scripts/check_handoff_fail.sh --bad $(HANDOFF_BAD_DIR) --views $(VIEWS_DIR) \
	  --stages $(BUILD)/$(DESIGN) --netlist $(FINAL_DIR)/$(DESIGN).v --signoff-report $(SIGNOFF_FULL)/report.json \
	  --margins $(MARGINS) --config $(SIGNOFF_CONFIG) --build $(BUILD) --tech $(TECH_TCL) --slvt-max-pct $(SLVT_MAX_PCT)

# ============================================================================
# Timing models across corners
# ============================================================================

# Each model is written in a session of its own. The check reads the three
# and requires every clock-to-output arc to fall from SS to TT to FF, which
# a fast model that took the slow delays fails.
MODEL_CORNERS_DIR := $(CHECK_DIR)/model_corners

model-corners:
	mkdir -p $(MODEL_CORNERS_DIR)
	python3 flow/scripts/model_corners.py --ss $(VIEWS_DIR)/$(DESIGN)_ss.lib --tt $(VIEWS_DIR)/$(DESIGN)_tt.lib \
	  --ff $(VIEWS_DIR)/$(DESIGN)_ff.lib --report $(MODEL_CORNERS_DIR)/model_corners.rpt

model-corners-fail:
	bash flow/scripts/model_corners_fail.sh --bad $(CHECK_DIR)/model_corners_bad --views $(VIEWS_DIR)

# ============================================================================
# Abstract against release 1.2
# ============================================================================

# The block keeps release 1.2's outline and pins, so its abstract must equal
# release 1.2's, which is committed as the reference. The failing case moves
# one pin shape of a copy by 1 nm.
LEF_REFERENCE := tests/cases/release_1.2_abstract/iqe_top.lef
LEF_BAD_DIR   := $(CHECK_DIR)/lef_bad

lef-check:
	python3 flow/scripts/lef_check.py --reference $(LEF_REFERENCE) --lef $(VIEWS_DIR)/$(DESIGN).lef

lef-check-fail:
	rm -rf $(LEF_BAD_DIR)
	mkdir -p $(LEF_BAD_DIR)
	awk '!done && /^ *RECT/ { $$2 = sprintf("%.3f", $$2 + 0.001); done = 1 } { print }' $(LEF_REFERENCE) \
	  > $(LEF_BAD_DIR)/moved_pin.lef
	if python3 flow/scripts/lef_check.py --reference $(LEF_REFERENCE) --lef $(LEF_BAD_DIR)/moved_pin.lef \
	  > $(LEF_BAD_DIR)/moved_pin.log; then echo "lef_check_fail: a moved pin shape passed"; exit 1; fi
	grep '^lef_check: pin ' $(LEF_BAD_DIR)/moved_pin.log \
	  || { echo "lef_check_fail: the failure names no pin"; cat $(LEF_BAD_DIR)/moved_pin.log; exit 1; }
	python3 flow/scripts/lef_check.py --reference $(LEF_REFERENCE) --lef $(LEF_REFERENCE)

# ============================================================================
# Margin table
# ============================================================================

# Writes the committed table of each stage's margin beside the difference
# measured between its slack and sign-off's. The report must be a run of the
# block's sign-off configuration, and its final DEF and netlist must be the
# build's own, at the same place and with the same content. Name the run and
# its commits, for example
#   make margin-table MARGIN_RUN="estimates, layout of commit b1f3985, whole sign-off run of commit 26cd5b8"
MARGIN_TABLE ?= flow/margins_measured.txt

margin-table:
	@test -n "$(MARGIN_RUN)" || { echo "margin_table: give MARGIN_RUN, the run and the commits of its layout and sign-off"; exit 1; }
	python3 flow/scripts/margin_table.py --margins $(MARGINS) --config $(SIGNOFF_CONFIG) --build $(BUILD) \
	  --stages $(BUILD)/$(DESIGN) --signoff-report $(SIGNOFF_FULL)/report.json --run "$(MARGIN_RUN)" --out $(MARGIN_TABLE)

# ---------------------------------------------------------------- mismatched inputs
# The real report renamed to another configuration, the real report with
# its final DEF named at another place, and a stage folder whose final DEF
# is the routed one
MARGIN_BAD_DIR := $(CHECK_DIR)/margin_bad

margin-table-fail:
	bash flow/scripts/margin_table_fail.sh --bad $(MARGIN_BAD_DIR) --stages $(BUILD)/$(DESIGN) \
	  --signoff-report $(SIGNOFF_FULL)/report.json --margins $(MARGINS) --config $(SIGNOFF_CONFIG) --build $(BUILD)

# ============================================================================
# Kit hand-off
# ============================================================================

# Gathers what the next blocks on this kit receive: the technology set-up
# with its generator, the cell lists, the RC table with the report of its
# fit, and the margin table with its measurement.
HANDOFF_DIR   ?= $(BUILD)/handoff
RC_FIT_REPORT ?= $(RC_FIT_COMMITTED)

kit-handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/tech $(HANDOFF_DIR)/rc $(HANDOFF_DIR)/margins
	for file in $(TECH_TCL) $(TECH_DIR)/rc.tcl $(RC_FITTED) $(RC_FIT_REPORT) $(MARGINS) $(MARGIN_TABLE) \
	            $(FINAL_DIR)/$(DESIGN).v $(FINAL_DEF); do \
	  test -s $$file || { echo "kit_handoff: missing $$file"; exit 1; }; \
	done
	@grep -q 'wrote $(RC_FITTED)$$' $(RC_FIT_REPORT) \
	  || { echo "kit_handoff: $(RC_FIT_REPORT) does not say that it wrote $(RC_FITTED), so it is not the report of that table"; exit 1; }
	cp $(TECH_TCL) $(TECH_DIR)/rc.tcl flow/scripts/tech_setup.tcl $(HANDOFF_DIR)/tech/
	tclsh flow/scripts/cell_lists.tcl $(TECH_TCL) $(FINAL_DIR)/$(DESIGN).v $(SLVT_MAX_PCT) $(HANDOFF_DIR)/cells
	cp $(RC_FITTED) $(HANDOFF_DIR)/rc/
	cp $(RC_FIT_REPORT) $(HANDOFF_DIR)/rc/rc_fit.rpt
	cp $(MARGINS) $(MARGIN_TABLE) $(HANDOFF_DIR)/margins/
	cp doc/technology.rst $(HANDOFF_DIR)/
	{ echo "# Kit hand-off of $(DESIGN), written by make kit-handoff"; \
	  echo "# commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow doc || echo ', with local changes')"; \
	  echo "# layout $(FINAL_DEF) sha256 $$(sha256sum $(FINAL_DEF) | cut -c1-16)"; \
	  cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | xargs sha256sum; } > $(HANDOFF_DIR)/MANIFEST
	@layout=$$(sha256sum $(FINAL_DEF) | cut -c1-16); \
	grep -q "sha256 $$layout" $(MARGIN_TABLE) \
	  || echo "kit_handoff: note: $(MARGIN_TABLE) was measured on another layout than the one in $(FINAL_DEF)"
	@cd $(HANDOFF_DIR) && find . -type f | sort
