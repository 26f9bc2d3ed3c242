# ============================================================================
# checks.mk
# RC fit, correlation and count checks of the layout
# ============================================================================

.PHONY: rc-fit check-wirecap check-slack check-slack-standin check-counts check-scripts-fail clock-report \
        instance-counts worst-paths

OPENROAD     ?= openroad
PLATFORM_RC  := $(FLOW_HOME)/platforms/asap7/setRC.tcl
SIGNOFF_FULL ?= $(BUILD)/signoff_full

# The checks read checkpoints and never name them as prerequisites, which
# would let make rebuild a stage whose inputs have moved since.
#
# The routed block to fit and check is the final one, else the routed one.
RC_STAGE  = $(if $(wildcard $(BUILD)/$(DESIGN)/6_final/$(DESIGN).odb),6_final,5_route)
RC_ODB    = $(BUILD)/$(DESIGN)/$(RC_STAGE)/$(DESIGN).odb
RC_DEF    = $(BUILD)/$(DESIGN)/$(RC_STAGE)/$(DESIGN).def
RC_NETS   = $(CHECK_DIR)/extracted/$(RC_STAGE)/nets.tsv

# ---------------------------------------------------------------- bars
# The defaults stand in the scripts. These are passed on when set, so that
# a run can tighten them.
SLVT_MAX_PCT ?= 35

# $(call run_openroad,SCRIPT,LOG)
run_openroad = $(OPENROAD) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

CHECK_ENV = FLOW_TECH=$(TECH_TCL) FLOW_THREADS=$(THREADS)

# ============================================================================
# Extraction
# ============================================================================

# OpenRCX with the platform's rules, as sign-off extracts, on the DEF. The
# table is kept until the DEF or the script is newer.
# $(call extract_nets,STAGE)
extract_nets = nets=$(CHECK_DIR)/extracted/$(1)/nets.tsv; \
	def=$(BUILD)/$(DESIGN)/$(1)/$(DESIGN).def; \
	if [ ! -s $$nets ] || [ $$def -nt $$nets ] || [ flow/scripts/net_parasitics.tcl -nt $$nets ]; then \
	  mkdir -p $$(dirname $$nets); \
	  $(CHECK_ENV) FLOW_DEF=$$def FLOW_OUT=$$nets.new FLOW_SPEF=$$(dirname $$nets)/$(DESIGN).spef \
	    $(call run_openroad,flow/scripts/net_parasitics.tcl,$$(dirname $$nets)/net_parasitics.log); \
	  mv $$nets.new $$nets; \
	fi

# ============================================================================
# RC fit
# ============================================================================

# Writes flow/rc_fitted.tcl, which the technology set-up then takes. Give
# RC_FIT_OUT another path for a trial.
RC_FIT_DIR := $(CHECK_DIR)/rc_fit
RC_FIT_OUT ?= $(RC_FITTED)

rc-fit:
	$(call extract_nets,$(RC_STAGE))
	mkdir -p $(RC_FIT_DIR)
	$(CHECK_ENV) FLOW_ROUTED=$(RC_ODB) FLOW_RC=$(PLATFORM_RC) FLOW_SDC=$(SYNTH_SDC) FLOW_OUT=$(RC_FIT_DIR)/wires.tsv \
	  $(call run_layout,flow/scripts/net_wires.tcl,$(RC_FIT_DIR)/net_wires.log)
	python3 flow/scripts/rc_fit.py --wires $(RC_FIT_DIR)/wires.tsv --extracted $(RC_NETS) \
	  --platform $(PLATFORM_RC) --checkpoint $(RC_DEF) --out $(RC_FIT_OUT) | tee $(RC_FIT_DIR)/rc_fit.rpt

# ============================================================================
# Wire capacitance correlation
# ============================================================================

WIRECAP_DIR ?= $(CHECK_DIR)/wirecap
WIRECAP_RC  ?= $(TECH_DIR)/rc.tcl

check-wirecap:
	$(call extract_nets,$(RC_STAGE))
	mkdir -p $(WIRECAP_DIR)
	$(CHECK_ENV) FLOW_ROUTED=$(RC_ODB) FLOW_RC=$(WIRECAP_RC) FLOW_SDC=$(SYNTH_SDC) FLOW_OUT=$(WIRECAP_DIR)/wires.tsv \
	  $(call run_layout,flow/scripts/net_wires.tcl,$(WIRECAP_DIR)/net_wires.log)
	@echo "check_wirecap: $(RC_STAGE) estimated with $(WIRECAP_RC)"
	python3 flow/scripts/wirecap_check.py --wires $(WIRECAP_DIR)/wires.tsv --extracted $(RC_NETS) \
	  --report $(WIRECAP_DIR)/wirecap.rpt

# ============================================================================
# Slack correlation
# ============================================================================

# Post-CTS slack on placement estimates against the functional mode at the
# slow corner of the whole sign-off run
SLACK_DIR     ?= $(CHECK_DIR)/slack
SLACK_SIGNOFF ?= $(SIGNOFF_FULL)/timing/func/SS/sta.tsv

SLACK_CTS_ODB  = $(BUILD)/$(DESIGN)/4_cts/$(DESIGN).odb
SLACK_FINAL    = $(BUILD)/$(DESIGN)/6_final/$(DESIGN)

# $(call cts_endpoints)
cts_endpoints = mkdir -p $(SLACK_DIR); \
	$(CHECK_ENV) FLOW_CTS=$(SLACK_CTS_ODB) FLOW_SDC=$(SYNTH_SDC) FLOW_RC=$(TECH_DIR)/rc.tcl \
	  FLOW_OUT=$(SLACK_DIR)/cts_endpoints.tsv \
	  $(call run_layout,flow/scripts/endpoint_slack.tcl,$(SLACK_DIR)/cts_endpoints.log)

check-slack:
	$(call cts_endpoints)
	python3 flow/scripts/slack_check.py --estimated $(SLACK_DIR)/cts_endpoints.tsv --signoff $(SLACK_SIGNOFF) \
	  --layout $(SLACK_FINAL).def --signoff-report $(SIGNOFF_FULL)/report.json --report $(SLACK_DIR)/slack.rpt

# For development only, while no sign-off run of the current layout exists:
# the final block timed on its own extraction stands in for sign-off.
check-slack-standin:
	$(call cts_endpoints)
	$(call extract_nets,6_final)
	$(CHECK_ENV) FLOW_CTS=$(SLACK_FINAL).odb FLOW_SPEF=$(CHECK_DIR)/extracted/6_final/$(DESIGN).spef \
	  FLOW_SDC=$(SYNTH_SDC) FLOW_RC=$(TECH_DIR)/rc.tcl FLOW_OUT=$(SLACK_DIR)/final_endpoints.tsv \
	  $(call run_layout,flow/scripts/endpoint_slack.tcl,$(SLACK_DIR)/final_endpoints.log)
	python3 flow/scripts/slack_check.py --estimated $(SLACK_DIR)/cts_endpoints.tsv \
	  --standin $(SLACK_DIR)/final_endpoints.tsv --report $(SLACK_DIR)/slack_standin.rpt

# ---------------------------------------------------------------- worst endpoints
# The five worst setup and hold endpoints of functional mode and the worst
# of shift mode in the whole sign-off run, each with its path class.
worst-paths:
	mkdir -p $(SLACK_DIR)
	python3 flow/scripts/worst_paths.py --signoff $(SIGNOFF_FULL) --report $(SLACK_DIR)/worst_paths.rpt

# ============================================================================
# Clock report
# ============================================================================

# Insertion delay and skew of each clock and the arrival spread of the port
# registers of each interface, on the final block's own extraction.
CLOCK_REPORT_DIR ?= $(CHECK_DIR)/clocks

clock-report:
	mkdir -p $(CLOCK_REPORT_DIR)
	$(CHECK_ENV) FLOW_DEF=$(FINAL_DEF) FLOW_SPEF=$(FINAL_DIR)/$(DESIGN).spef FLOW_SDC=$(SDC_FUNC) \
	  FLOW_OUT=$(CLOCK_REPORT_DIR)/clocks.tsv \
	  $(call run_openroad,flow/scripts/clock_report.tcl,$(CLOCK_REPORT_DIR)/clock_report.log)
	@grep "^clock_report:" $(CLOCK_REPORT_DIR)/clock_report.log

# ============================================================================
# Counts
# ============================================================================

COUNTS_DIR        ?= $(CHECK_DIR)/counts
COUNT_CHECKPOINTS ?= $(foreach stage,3_place 4_cts 6_final,$(BUILD)/$(DESIGN)/$(stage)/$(DESIGN).odb)

# Every checkpoint is counted before the verdict, so that one miss does not
# hide the others.
check-counts:
	mkdir -p $(COUNTS_DIR)
	status=0; \
	for odb in $(COUNT_CHECKPOINTS); do \
	  stage=$$(basename $$(dirname $$odb)); \
	  ( $(CHECK_ENV) FLOW_CHECKPOINT=$$odb FLOW_STAGE=$$stage FLOW_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	    FLOW_OUT=$(COUNTS_DIR)/$$stage.tsv \
	    $(call run_layout,flow/scripts/design_counts.tcl,$(COUNTS_DIR)/$$stage.log) ) > /dev/null || status=1; \
	  grep -h "^counts:" $(COUNTS_DIR)/$$stage.log || echo "counts: $$stage FAILED with no report"; \
	done; \
	exit $$status

# ---------------------------------------------------------------- instances by kind
# The synthesized netlist and each stage's DEF, so that the growth from
# synthesis to the routed block is accounted for kind by kind.
INSTANCE_STAGES ?= 2_floorplan 3_place 4_cts 5_route 6_final

instance-counts:
	mkdir -p $(COUNTS_DIR)
	python3 flow/scripts/instance_kinds.py --netlist $(SYNTH_NET) \
	  $(foreach stage,$(INSTANCE_STAGES),--stage $(stage)=$(BUILD)/$(DESIGN)/$(stage)/$(DESIGN).def) \
	  --hold-chains $(FINAL_DEF) --report $(COUNTS_DIR)/instance_kinds.rpt

# ============================================================================
# Failure of the checks on bad inputs
# ============================================================================

# Each check script is run once on a bad input and must stop with its own
# message. The inputs are made here from the real tables where there are
# some, so that only the fault differs.
BAD_DIR := $(CHECK_DIR)/bad_inputs

# $(call expect_failure,NAME,PATTERN,LOG,COMMAND)
expect_failure = if ( $(4) ) > /dev/null 2>&1; then \
	  echo "check_scripts_fail: $(1) did not fail"; misses=$$((misses + 1)); \
	elif grep -q -- '$(2)' $(3); then \
	  echo "check_scripts_fail: $(1) failed as expected: $$(grep -m1 -- '$(2)' $(3))"; passes=$$((passes + 1)); \
	else \
	  echo "check_scripts_fail: $(1) failed without the expected message '$(2)'"; tail -5 $(3); \
	  misses=$$((misses + 1)); \
	fi

check-scripts-fail:
	$(call extract_nets,$(RC_STAGE))
	$(call cts_endpoints)
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)
	grep -v '^set_layer_rc -layer M4 ' $(PLATFORM_RC) > $(BAD_DIR)/rc_no_m4.tcl
	head -n 2000 $(RC_NETS) > $(BAD_DIR)/nets_cut.tsv
	$(CHECK_ENV) FLOW_ROUTED=$(RC_ODB) FLOW_RC=$(PLATFORM_RC) FLOW_SDC=$(SYNTH_SDC) FLOW_OUT=$(BAD_DIR)/wires.tsv \
	  $(call run_layout,flow/scripts/net_wires.tcl,$(BAD_DIR)/net_wires.log)
	sed '3s/\t[0-9.]*$$/\tlots/' $(BAD_DIR)/wires.tsv > $(BAD_DIR)/wires_garbled.tsv
	grep -v '^end$$' $(SLACK_SIGNOFF) > $(BAD_DIR)/signoff_cut.tsv
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["inputs"][sys.argv[2]] = "0" * 64; \
	  json.dump(report, open(sys.argv[3], "w"))' $(SIGNOFF_FULL)/report.json $(SLACK_FINAL).def $(BAD_DIR)/report_other_layout.json
	awk -F'\t' -v OFS='\t' 'NR > 1 && !/^#/ { $$3 += 30 } { print }' $(SLACK_DIR)/cts_endpoints.tsv \
	  > $(BAD_DIR)/endpoints_shifted.tsv
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && /^ *- / && ++seen == 10 { next } { print }' $(PLACE_DEF) \
	  > $(BAD_DIR)/components_cut.def
	for corner in func/SS func/FF shift/SS shift/FF; do \
	  mkdir -p $(BAD_DIR)/signoff_cut_run/timing/$$corner; \
	  ln -sf $$(realpath $(SIGNOFF_FULL)/timing/$$corner/sta.tsv) $(BAD_DIR)/signoff_cut_run/timing/$$corner/sta.tsv; \
	done
	rm $(BAD_DIR)/signoff_cut_run/timing/func/FF/sta.tsv
	grep -v '^end$$' $(SIGNOFF_FULL)/timing/func/FF/sta.tsv > $(BAD_DIR)/signoff_cut_run/timing/func/FF/sta.tsv
	grep -v '^set layer_crowding' $(TECH_DIR)/rc.tcl > $(BAD_DIR)/rc_plain.tcl
	echo 'set layer_crowding {M2 0.6 1.7 M3 0.5}' >> $(BAD_DIR)/rc_plain.tcl
	misses=0; passes=0; \
	$(call expect_failure,net_parasitics missing DEF,no routed DEF,$(BAD_DIR)/net_parasitics.log,\
	  $(CHECK_ENV) FLOW_DEF=$(BAD_DIR)/missing.def FLOW_OUT=$(BAD_DIR)/nets.tsv \
	  $(call run_openroad,flow/scripts/net_parasitics.tcl,$(BAD_DIR)/net_parasitics.log)); \
	$(call expect_failure,net_wires RC table without M4,gives no values for M4,$(BAD_DIR)/net_wires_rc.log,\
	  $(CHECK_ENV) FLOW_ROUTED=$(RC_ODB) FLOW_RC=$(BAD_DIR)/rc_no_m4.tcl FLOW_SDC=$(SYNTH_SDC) \
	  FLOW_OUT=$(BAD_DIR)/wires_rc.tsv $(call run_layout,flow/scripts/net_wires.tcl,$(BAD_DIR)/net_wires_rc.log)); \
	$(call expect_failure,rc_fit cut extraction table,was cut off,$(BAD_DIR)/rc_fit.log,\
	  python3 flow/scripts/rc_fit.py --wires $(BAD_DIR)/wires.tsv --extracted $(BAD_DIR)/nets_cut.tsv \
	  --platform $(PLATFORM_RC) --checkpoint $(RC_DEF) --out $(BAD_DIR)/rc_fitted.tcl > $(BAD_DIR)/rc_fit.log 2>&1); \
	$(call expect_failure,rc_fit RC table without M4,gives no values for M4,$(BAD_DIR)/rc_fit_rc.log,\
	  python3 flow/scripts/rc_fit.py --wires $(BAD_DIR)/wires.tsv --extracted $(RC_NETS) \
	  --platform $(BAD_DIR)/rc_no_m4.tcl --checkpoint $(RC_DEF) --out $(BAD_DIR)/rc_fitted.tcl > $(BAD_DIR)/rc_fit_rc.log 2>&1); \
	$(call expect_failure,wirecap_check garbled estimate,is not a number,$(BAD_DIR)/wirecap.log,\
	  python3 flow/scripts/wirecap_check.py --wires $(BAD_DIR)/wires_garbled.tsv --extracted $(RC_NETS) \
	  --report $(BAD_DIR)/wirecap.rpt > $(BAD_DIR)/wirecap.log 2>&1); \
	$(call expect_failure,endpoint_slack missing CTS database,missing input,$(BAD_DIR)/endpoint_slack.log,\
	  $(CHECK_ENV) FLOW_CTS=$(BAD_DIR)/missing.odb FLOW_SDC=$(SYNTH_SDC) FLOW_RC=$(PLATFORM_RC) \
	  FLOW_OUT=$(BAD_DIR)/endpoints.tsv $(call run_layout,flow/scripts/endpoint_slack.tcl,$(BAD_DIR)/endpoint_slack.log)); \
	$(call expect_failure,slack_check layout that sign-off did not read,did not read,$(BAD_DIR)/slack_layout.log,\
	  python3 flow/scripts/slack_check.py --estimated $(SLACK_DIR)/cts_endpoints.tsv --signoff $(SLACK_SIGNOFF) \
	  --layout $(SLACK_FINAL).def --signoff-report $(BAD_DIR)/report_other_layout.json \
	  --report $(BAD_DIR)/slack.rpt > $(BAD_DIR)/slack_layout.log 2>&1); \
	$(call expect_failure,slack_check cut sign-off timing,cut off,$(BAD_DIR)/slack_cut.log,\
	  python3 flow/scripts/slack_check.py --estimated $(SLACK_DIR)/cts_endpoints.tsv \
	  --signoff $(BAD_DIR)/signoff_cut.tsv --report $(BAD_DIR)/slack.rpt > $(BAD_DIR)/slack_cut.log 2>&1); \
	$(call expect_failure,slack_check bar of 20 ps on slack 30 ps off,FAIL .* within,$(BAD_DIR)/slack_bar.log,\
	  SLACK_WITHIN_PS=20 python3 flow/scripts/slack_check.py --estimated $(SLACK_DIR)/cts_endpoints.tsv \
	  --standin $(BAD_DIR)/endpoints_shifted.tsv --report $(BAD_DIR)/slack.rpt > $(BAD_DIR)/slack_bar.log 2>&1); \
	$(call expect_failure,design_counts SLVT bar of 0.1%,FAIL SLVT share,$(BAD_DIR)/counts.log,\
	  $(CHECK_ENV) FLOW_CHECKPOINT=$(BUILD)/$(DESIGN)/3_place/$(DESIGN).odb FLOW_STAGE=3_place FLOW_SLVT_MAX_PCT=0.1 FLOW_OUT=$(BAD_DIR)/counts.tsv \
	  $(call run_layout,flow/scripts/design_counts.tcl,$(BAD_DIR)/counts.log)); \
	$(call expect_failure,design_counts missing checkpoint,no checkpoint,$(BAD_DIR)/counts_missing.log,\
	  $(CHECK_ENV) FLOW_CHECKPOINT=$(BAD_DIR)/missing.odb FLOW_STAGE=missing FLOW_SLVT_MAX_PCT=35 \
	  FLOW_OUT=$(BAD_DIR)/counts_missing.tsv $(call run_layout,flow/scripts/design_counts.tcl,$(BAD_DIR)/counts_missing.log)); \
	$(call expect_failure,clock_report missing SPEF,missing input,$(BAD_DIR)/clock_report.log,\
	  $(CHECK_ENV) FLOW_DEF=$(FINAL_DEF) FLOW_SPEF=$(BAD_DIR)/missing.spef FLOW_SDC=$(SDC_FUNC) \
	  FLOW_OUT=$(BAD_DIR)/clock.tsv $(call run_openroad,flow/scripts/clock_report.tcl,$(BAD_DIR)/clock_report.log)); \
	$(call expect_failure,instance_kinds DEF with a component left out,declares,$(BAD_DIR)/instance_kinds.log,\
	  python3 flow/scripts/instance_kinds.py --netlist $(SYNTH_NET) --stage cut=$(BAD_DIR)/components_cut.def \
	  --report $(BAD_DIR)/instance_kinds.rpt > $(BAD_DIR)/instance_kinds.log 2>&1); \
	$(call expect_failure,net_wires without the estimate hook,no estimate hook,$(BAD_DIR)/net_wires_hook.log,\
	  $(CHECK_ENV) FLOW_ROUTED=$(RC_ODB) FLOW_RC=$(PLATFORM_RC) FLOW_SDC=$(SYNTH_SDC) FLOW_OUT=$(BAD_DIR)/wires_hook.tsv \
	  $(call run_layout_hook,flow/scripts/net_wires.tcl,$(BAD_DIR)/net_wires_hook.log,$(BAD_DIR)/missing_hook.tcl)); \
	$(call expect_failure,rc_fit table with crowding factors not in threes,not in threes,$(BAD_DIR)/rc_fit_crowding.log,\
	  python3 flow/scripts/rc_fit.py --wires $(BAD_DIR)/wires.tsv --extracted $(RC_NETS) \
	  --platform $(BAD_DIR)/rc_plain.tcl --checkpoint $(RC_DEF) --out $(BAD_DIR)/rc_fitted.tcl > $(BAD_DIR)/rc_fit_crowding.log 2>&1); \
	$(call expect_failure,worst_paths cut sign-off timing,cut off,$(BAD_DIR)/worst_paths.log,\
	  python3 flow/scripts/worst_paths.py --signoff $(BAD_DIR)/signoff_cut_run --report $(BAD_DIR)/worst_paths.rpt \
	  > $(BAD_DIR)/worst_paths.log 2>&1); \
	echo "check_scripts_fail: $$passes passed, $$misses failed"; \
	test $$misses -eq 0
