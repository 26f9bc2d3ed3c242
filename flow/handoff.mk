# ============================================================================
# handoff.mk
# Hand-off view checks, margin table and kit hand-off
# ============================================================================

.PHONY: check-views check-handoff-fail margin-table margin-table-fail kit-handoff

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
VIEWS_BAD_DIR   := $(HANDOFF_BAD_DIR)/views

# $(call bad_view,KIND,SDC,VIEWS,LOG)
bad_view = $(call check_view,$(1),ss,$(2),$(3),$(4)); $(call view_verdict,$(4))

check-handoff-fail:
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)/views $(HANDOFF_BAD_DIR)/stages/3_place $(HANDOFF_BAD_DIR)/stages_floorplan/2_floorplan
	for view in iqe.lef iqe.v iqe.spef; do ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BAD_DIR)/views/$$view; done
	sed 's/pin("axi_arready")/pin("axi_arready_spare")/' $(VIEWS_DIR)/iqe_ss.lib > $(VIEWS_BAD_DIR)/views/iqe_ss.lib
	cp $(VIEWS_DIR)/work/func_source.sdc $(VIEWS_BAD_DIR)/flow_variables.sdc
	sed '0,/{axi_arready}/s//{axi_arready_spare}/' $(VIEWS_DIR)/iqe_func_ss.sdc > $(VIEWS_BAD_DIR)/missing_port.sdc
	{ cat $(VIEWS_DIR)/iqe_func_ss.sdc; echo 'set_load $$::env(PORT_LOAD) [get_ports {axi_arvalid}]'; } \
	  > $(VIEWS_BAD_DIR)/env_load.sdc
	grep -m1 '^set_input_delay .*-max' $(VIEWS_DIR)/work/func_ss_referenced.sdc | cat $(VIEWS_DIR)/iqe_func_ss.sdc - \
	  > $(VIEWS_BAD_DIR)/reference_pin.sdc
	grep -v '^set_input_delay' $(VIEWS_DIR)/iqe_func_ss.sdc > $(VIEWS_BAD_DIR)/no_input_delays.sdc
	for stage in 1_synth 2_floorplan 4_cts 5_route 6_final; do ln -s $(abspath $(BUILD)/$(DESIGN))/$$stage $(HANDOFF_BAD_DIR)/stages/$$stage; done
	grep -v '^worst slack' $(PLACE_DIR)/place.log > $(HANDOFF_BAD_DIR)/stages/3_place/place.log
	for stage in 1_synth 3_place 4_cts 5_route 6_final; do \
	  ln -s $(abspath $(BUILD)/$(DESIGN))/$$stage $(HANDOFF_BAD_DIR)/stages_floorplan/$$stage; \
	done
	grep -v '^floorplan: worst setup slack' $(FLOOR_DIR)/floorplan.log \
	  > $(HANDOFF_BAD_DIR)/stages_floorplan/2_floorplan/floorplan.log
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  [report["inputs"].__setitem__(path, "0" * 64) for path in report["inputs"] if path.endswith("6_final/iqe.def")]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_FULL)/report.json $(HANDOFF_BAD_DIR)/report_other_layout.json
	echo 'rc_fit: wrote $(HANDOFF_BAD_DIR)/rc_trial.tcl' > $(HANDOFF_BAD_DIR)/rc_fit_other.rpt
	sed '0,/^ BUFx2_ASAP7_75t_L /s// BUFx2_SPARE /' $(FINAL_DIR)/$(DESIGN).v > $(HANDOFF_BAD_DIR)/unknown_master.v
	misses=0; passes=0; \
	$(call expect_failure,views_check SDC of the flow,is not a constraint command,$(VIEWS_BAD_DIR)/flow_variables.log,\
	  $(call bad_view,sdc,$(VIEWS_BAD_DIR)/flow_variables.sdc,$(VIEWS_DIR),$(VIEWS_BAD_DIR)/flow_variables.log)); \
	$(call expect_failure,views_check port that the block lacks,printed:,$(VIEWS_BAD_DIR)/missing_port.log,\
	  $(call bad_view,sdc,$(VIEWS_BAD_DIR)/missing_port.sdc,$(VIEWS_DIR),$(VIEWS_BAD_DIR)/missing_port.log)); \
	$(call expect_failure,views_check load from a variable,reads a variable,$(VIEWS_BAD_DIR)/env_load.log,\
	  $(call bad_view,sdc,$(VIEWS_BAD_DIR)/env_load.sdc,$(VIEWS_DIR),$(VIEWS_BAD_DIR)/env_load.log)); \
	$(call expect_failure,views_check delay against a reference pin,reference pin,$(VIEWS_BAD_DIR)/reference_pin.log,\
	  $(call bad_view,sdc,$(VIEWS_BAD_DIR)/reference_pin.sdc,$(VIEWS_DIR),$(VIEWS_BAD_DIR)/reference_pin.log)); \
	$(call expect_failure,views_check inputs without delays,printed:,$(VIEWS_BAD_DIR)/no_input_delays.log,\
	  $(call bad_view,sdc,$(VIEWS_BAD_DIR)/no_input_delays.sdc,$(VIEWS_DIR),$(VIEWS_BAD_DIR)/no_input_delays.log)); \
	$(call expect_failure,views_check missing constraints file,missing constraints file,$(VIEWS_BAD_DIR)/missing.log,\
	  $(call bad_view,sdc,$(VIEWS_BAD_DIR)/missing.sdc,$(VIEWS_DIR),$(VIEWS_BAD_DIR)/missing.log)); \
	$(call expect_failure,views_check model with a pin renamed,pins in the LEF only,$(VIEWS_BAD_DIR)/model.log,\
	  $(call bad_view,model,none,$(VIEWS_BAD_DIR)/views,$(VIEWS_BAD_DIR)/model.log)); \
	$(call expect_failure,margin_table sign-off of another layout,did not read this layout,$(HANDOFF_BAD_DIR)/margin_layout.log,\
	  $(MARGIN_TABLE_RUN) --stages $(BUILD)/$(DESIGN) \
	  --signoff-report $(HANDOFF_BAD_DIR)/report_other_layout.json --run bad --out $(HANDOFF_BAD_DIR)/margins.txt \
	  > $(HANDOFF_BAD_DIR)/margin_layout.log 2>&1); \
	$(call expect_failure,margin_table placement log without its slack,reports no setup slack,$(HANDOFF_BAD_DIR)/margin_place.log,\
	  $(MARGIN_TABLE_RUN) --stages $(HANDOFF_BAD_DIR)/stages \
	  --signoff-report $(SIGNOFF_FULL)/report.json --run bad --out $(HANDOFF_BAD_DIR)/margins.txt \
	  > $(HANDOFF_BAD_DIR)/margin_place.log 2>&1); \
	$(call expect_failure,margin_table floorplan log without its slack,reports no setup slack,\
	  $(HANDOFF_BAD_DIR)/margin_floorplan.log,\
	  $(MARGIN_TABLE_RUN) --stages $(HANDOFF_BAD_DIR)/stages_floorplan \
	  --signoff-report $(SIGNOFF_FULL)/report.json --run bad --out $(HANDOFF_BAD_DIR)/margins.txt \
	  > $(HANDOFF_BAD_DIR)/margin_floorplan.log 2>&1); \
	$(call expect_failure,cell_lists missing netlist,missing input,$(HANDOFF_BAD_DIR)/cell_lists.log,\
	  tclsh flow/scripts/cell_lists.tcl $(TECH_TCL) $(HANDOFF_BAD_DIR)/missing.v $(SLVT_MAX_PCT) $(HANDOFF_BAD_DIR)/cells \
	  > $(HANDOFF_BAD_DIR)/cell_lists.log 2>&1); \
	$(call expect_failure,cell_lists instance of an unknown master,neither a standard cell nor a macro,\
	  $(HANDOFF_BAD_DIR)/cell_lists_master.log,\
	  tclsh flow/scripts/cell_lists.tcl $(TECH_TCL) $(HANDOFF_BAD_DIR)/unknown_master.v $(SLVT_MAX_PCT) \
	  $(HANDOFF_BAD_DIR)/cells_master > $(HANDOFF_BAD_DIR)/cell_lists_master.log 2>&1); \
	$(call expect_failure,kit-handoff RC report of another table,is not the report of,$(HANDOFF_BAD_DIR)/kit.log,\
	  $(MAKE) --no-print-directory kit-handoff HANDOFF_DIR=$(HANDOFF_BAD_DIR)/handoff \
	  RC_FIT_REPORT=$(HANDOFF_BAD_DIR)/rc_fit_other.rpt > $(HANDOFF_BAD_DIR)/kit.log 2>&1); \
	echo "check_handoff_fail: $$passes passed, $$misses failed"; \
	test $$misses -eq 0

# ============================================================================
# Margin table
# ============================================================================

# Writes the committed table of each stage's margin beside the difference
# measured between its slack and sign-off's. The report must be a run of the
# block's sign-off configuration, and its final DEF and netlist must be the
# build's own, at the same place and with the same content. Name the run and
# its commits, for example
#   make margin-table MARGIN_RUN="estimates, layout of commit b1f3985, whole sign-off run of commit 26cd5b8"
MARGIN_TABLE     ?= flow/margins_measured.txt
MARGIN_TABLE_RUN  = python3 flow/scripts/margin_table.py --margins $(MARGINS) --config $(SIGNOFF_CONFIG) --build $(BUILD)

margin-table:
	@test -n "$(MARGIN_RUN)" || { echo "margin_table: give MARGIN_RUN, the run and the commits of its layout and sign-off"; exit 1; }
	$(MARGIN_TABLE_RUN) --stages $(BUILD)/$(DESIGN) --signoff-report $(SIGNOFF_FULL)/report.json \
	  --run "$(MARGIN_RUN)" --out $(MARGIN_TABLE)

# ---------------------------------------------------------------- mismatched inputs
# The real report renamed to another configuration, the real report with
# its final DEF named at another place, and a stage folder whose final DEF
# is the routed one
MARGIN_BAD_DIR := $(CHECK_DIR)/margin_bad

# $(call margin_bad_run,CASE,STAGES,REPORT)
margin_bad_run = $(MARGIN_TABLE_RUN) --stages $(2) --signoff-report $(3) --run bad \
	--out $(MARGIN_BAD_DIR)/$(1).txt > $(MARGIN_BAD_DIR)/$(1).log 2>&1

margin-table-fail:
	rm -rf $(MARGIN_BAD_DIR)
	mkdir -p $(MARGIN_BAD_DIR)/stages/6_final
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["name"] += "_spare"; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_FULL)/report.json $(MARGIN_BAD_DIR)/report_other_config.json
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"] = {path.replace("/6_final/", "/6_final_spare/"): digest for path, digest in report["inputs"].items()}; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_FULL)/report.json $(MARGIN_BAD_DIR)/report_other_place.json
	ln -s $(abspath $(BUILD)/$(DESIGN))/5_route/$(DESIGN).def $(MARGIN_BAD_DIR)/stages/6_final/$(DESIGN).def
	misses=0; passes=0; \
	$(call expect_failure,margin_table report of another configuration,is a sign-off run of configuration,\
	  $(MARGIN_BAD_DIR)/other_config.log,\
	  $(call margin_bad_run,other_config,$(BUILD)/$(DESIGN),$(MARGIN_BAD_DIR)/report_other_config.json)); \
	$(call expect_failure,margin_table report with its final DEF at another place,does not name the layout,\
	  $(MARGIN_BAD_DIR)/other_place.log,\
	  $(call margin_bad_run,other_place,$(BUILD)/$(DESIGN),$(MARGIN_BAD_DIR)/report_other_place.json)); \
	$(call expect_failure,margin_table stage folder of another layout,signs off the layout,\
	  $(MARGIN_BAD_DIR)/other_stages.log,\
	  $(call margin_bad_run,other_stages,$(MARGIN_BAD_DIR)/stages,$(SIGNOFF_FULL)/report.json)); \
	echo "margin_table_fail: $$passes passed, $$misses failed"; \
	test $$misses -eq 0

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
