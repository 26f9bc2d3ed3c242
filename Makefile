# ============================================================================
# Makefile
# Willowherb-IQE flow from technology set-up to placement
# ============================================================================

include flow/settings.mk
include tools/tools.mk

.DEFAULT_GOAL := all

# The platform's set-up and RC values come from the flow scripts' folder,
# which the machine gives as FLOW_HOME.
ifeq ($(wildcard $(FLOW_HOME)/platforms/asap7/config.mk),)
$(error FLOW_HOME must name the OpenROAD flow scripts' flow folder, which holds platforms/asap7)
endif

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Layout scripts; flow/layout.mk may add to these lists.
FLOORPLAN_SCRIPTS := flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl
GRID_SCRIPTS      := flow/scripts/grid.tcl
PLACE_SCRIPTS     := flow/scripts/place.tcl flow/scripts/scan_stitch.tcl

include flow/layout.mk
include flow/route.mk
include flow/checks.mk
include flow/handoff.mk
include tests/tests.mk

.PHONY: all tech synth floorplan grid place early check-synth check-place ci ci-flow four-state model signoff \
        clean FORCE

all: place

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the hash of its inputs changes. The stamp file is
# rewritten only then, so its date moves only with content.
STAMP_INPUTS_tech      = flow/scripts/tech_setup.tcl $(FLOW_HOME)/platforms/asap7/config.mk \
                         $(FLOW_HOME)/platforms/asap7/setRC.tcl $(wildcard $(RC_FITTED))
STAMP_INPUTS_synth     = $(DESIGN_JSON) $(RTL_FILES) $(SDC_FUNC) $(MARGINS) tools/synth.tcl \
                         tools/tools.mk flow/settings.mk $(TECH_TCL)
STAMP_INPUTS_floorplan = $(LAYOUT_HOOKS) $(FLOORPLAN_SCRIPTS) $(SYNTH_NET) $(SYNTH_SDC) $(MARGINS) flow/settings.mk \
                         flow/layout.mk $(TECH_TCL)
STAMP_INPUTS_grid      = $(LAYOUT_HOOKS) $(GRID_SCRIPTS) $(FLOOR_ODB) flow/settings.mk flow/layout.mk $(TECH_TCL)
STAMP_INPUTS_place     = $(LAYOUT_HOOKS) $(PLACE_SCRIPTS) $(GRID_ODB) $(SYNTH_SDC) $(MARGINS) flow/settings.mk \
                         flow/layout.mk $(TECH_TCL)
STAMP_WORDS_floorplan  = $(CORE_ROWS) $(CORE_SITES) $(PLACE_DENSITY)
STAMP_WORDS_place      = $(PLACE_DENSITY)

$(STAMP_DIR)/synth.sha: $(TECH_TCL)
$(STAMP_DIR)/floorplan.sha: $(SYNTH_NET)
$(STAMP_DIR)/grid.sha: $(FLOOR_ODB)
$(STAMP_DIR)/place.sha: $(GRID_ODB)

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(STAMP_WORDS_$*)'; sha256sum $(STAMP_INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ============================================================================
# Technology set-up
# ============================================================================

# Layer RC fitted to extraction by make rc-fit. The set-up takes it in place
# of the platform's values while it exists.
RC_FITTED := flow/rc_fitted.tcl

tech: $(TECH_TCL)

$(TECH_TCL): $(STAMP_DIR)/tech.sha
	tclsh flow/scripts/tech_setup.tcl $(TECH_DIR)

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NET)

$(SYNTH_NET): $(STAMP_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR))
	cp $(SDC_FUNC) $(SYNTH_SDC)
	cat $(SYNTH_DIR)/reports/results.rpt

$(SYNTH_SDC): $(SYNTH_NET)

# ============================================================================
# Floorplan, grid and placement
# ============================================================================

LAYOUT_ENV = FLOW_TECH=$(TECH_TCL) FLOW_MARGINS=$(MARGINS) FLOW_THREADS=$(THREADS) \
             FLOW_SDC=$(SYNTH_SDC) FLOW_PLACE_DENSITY=$(PLACE_DENSITY)

floorplan: $(FLOOR_ODB)

$(FLOOR_ODB): $(STAMP_DIR)/floorplan.sha
	rm -rf $(FLOOR_DIR)
	mkdir -p $(FLOOR_DIR)
	$(LAYOUT_ENV) FLOW_NETLIST=$(SYNTH_NET) FLOW_OUT=$(FLOOR_DIR) \
	  FLOW_CORE_ROWS=$(CORE_ROWS) FLOW_CORE_SITES=$(CORE_SITES) \
	  $(call run_layout,flow/scripts/floorplan.tcl,$(FLOOR_DIR)/floorplan.log)

$(FLOOR_DEF): $(FLOOR_ODB)

grid: $(GRID_ODB)

$(GRID_ODB): $(STAMP_DIR)/grid.sha
	rm -rf $(GRID_DIR)
	mkdir -p $(GRID_DIR)
	$(LAYOUT_ENV) FLOW_FLOORPLAN=$(FLOOR_ODB) FLOW_OUT=$(GRID_DIR) \
	  $(call run_layout,flow/scripts/grid.tcl,$(GRID_DIR)/grid.log)
	@grep -h "^grid:" $(GRID_DIR)/grid.log

$(GRID_DEF): $(GRID_ODB)

place: $(PLACE_ODB)

$(PLACE_ODB): $(STAMP_DIR)/place.sha
	rm -rf $(PLACE_DIR)
	mkdir -p $(PLACE_DIR)
	$(LAYOUT_ENV) FLOW_GRID=$(GRID_ODB) FLOW_OUT=$(PLACE_DIR) \
	  $(call run_layout,flow/scripts/place.tcl,$(PLACE_DIR)/place.log)

$(PLACE_DEF): $(PLACE_ODB)

# ============================================================================
# Checks
# ============================================================================

# $(call check_setup,STAGE,MODE,SDC)
check_setup = CHECK_TECH=$(TECH_TCL) CHECK_STAGE=$(1) CHECK_MODE=$(2) CHECK_SDC=$(3) \
              CHECK_NETLIST=$(SYNTH_NET) CHECK_DEF=$(PLACE_DEF) \
              $(call run_layout,flow/scripts/check_setup.tcl,$(CHECK_DIR)/$(1)_$(2).log)

check-synth: $(SYNTH_NET)
	mkdir -p $(CHECK_DIR)
	$(call check_setup,synth,func,$(SDC_FUNC))
	$(call check_setup,synth,shift,$(SDC_SHIFT))
	@grep -h "^check_setup:" $(CHECK_DIR)/synth_*.log

check-place: $(PLACE_DEF)
	mkdir -p $(CHECK_DIR)
	$(call check_setup,place,func,$(SDC_FUNC))
	$(call check_setup,place,shift,$(SDC_SHIFT))
	@grep -h "^check_setup:" $(CHECK_DIR)/place_*.log

early: $(PLACE_DEF)
	signoff run signoff/iqe.toml --early $(PLACE_DEF)

ci-flow: place
	$(MAKE) check-synth
	$(MAKE) check-place
	$(MAKE) $(EQUIVALENCE_TARGETS)
	$(MAKE) early

# ============================================================================
# Continuous integration
# ============================================================================

# The sign-off command judges the lock, the design description, the bench,
# the mutants and the coverage on the RTL; the flow then runs through
# placement with its own checks.
CI_CHECKS ?= lock,design,bench,mutants,coverage

ci:
	signoff run signoff/iqe.toml --only $(CI_CHECKS) --out $(BUILD)/ci/signoff
	$(MAKE) ci-flow
	$(MAKE) four-state scan-shift

# ============================================================================
# Own checks
# ============================================================================

# Four-state simulation of the RTL from reset: no control output may be
# unknown from the second clock edge of the reset on.
FOUR_STATE_DIR := $(BUILD)/four_state

four-state:
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(RTL_FILES) tb/cells/*.sv tb/macros/*.sv tests/four_state/iqe_four_state_tb.sv \
	  > $(FOUR_STATE_DIR)/files.f
	$(call run_simulation,$(FOUR_STATE_DIR)/files.f,iqe_four_state_tb,1) > $(FOUR_STATE_DIR)/run.log 2>&1 \
	  || { tail -20 $(FOUR_STATE_DIR)/run.log; exit 1; }
	grep -q "^FOUR STATE PASS" $(FOUR_STATE_DIR)/run.log
	grep "^four_state:" $(FOUR_STATE_DIR)/run.log

# ============================================================================
# Later stages
# ============================================================================

model:
	$(MAKE) -C model

# Whole sign-off: the flow to GDS, the hand-off views and the routed picture,
# then the sign-off command and the project's own checks of the same layout.
# Every check runs even after one fails, and the target fails if any did.
SIGNOFF_OUT ?= $(BUILD)/signoff_full
OWN_CHECKS  := four-state scan-shift scan-shift-cut scan-shift-final check-counts \
               check-wirecap check-slack clock-report check-scripts-fail check-views \
               check-handoff-fail worst-paths instance-counts toggle-coverage-waves toggle-coverage-fail \
               power-split power-split-fail hold-chains lef-check lef-check-fail margin-table-fail \
               gatesim-synth gatesim-synth-fail model-corners model-corners-fail

signoff:
	$(MAKE) gds views routed-picture
	status=0; \
	signoff run signoff/iqe.toml --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) SIGNOFF_FULL=$(SIGNOFF_OUT) || status=1; \
	exit $$status

clean:
	rm -rf $(TECH_DIR) $(BUILD)/$(DESIGN) $(STAMP_DIR)
