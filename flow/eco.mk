# ============================================================================
# eco.mk
# Release 1.2 functional ECO on the release 1.1 layout
# ============================================================================

include tools/eco.mk

# The ECO starts from release 1.1's final database and never writes the
# release stages. Its checkpoints mirror the release tree under build/eco.
ECO_ROOT          := $(ECO_BUILD)/$(DESIGN)
ECO_SYNTH_DIR     := $(ECO_ROOT)/1_synth
ECO_SYNTH_NET     := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_ESTIMATE_DIR  := $(ECO_ROOT)/1_estimate
ECO_ESTIMATE      := $(ECO_ESTIMATE_DIR)/estimate.rpt
ECO_CHANGES       := $(ECO_ESTIMATE_DIR)/changes.txt
ECO_PATCH_DIR     := $(ECO_ROOT)/5_patch
ECO_PATCH_ODB     := $(ECO_PATCH_DIR)/$(DESIGN).odb
ECO_ROUTED_DIR    := $(ECO_ROOT)/5_route
ECO_ROUTED_ODB    := $(ECO_ROUTED_DIR)/$(DESIGN).odb
ECO_REPAIR_DIR    := $(ECO_ROOT)/5_eco
ECO_REPAIR_ODB    := $(ECO_REPAIR_DIR)/$(DESIGN).odb
ECO_FINAL_DIR     := $(ECO_ROOT)/6_final
ECO_FINAL_ODB     := $(ECO_FINAL_DIR)/$(DESIGN).odb
ECO_FINAL_DEF     := $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_FINAL_NET     := $(ECO_FINAL_DIR)/$(DESIGN).v
ECO_GDS_DIR       := $(ECO_ROOT)/7_gds
ECO_GDS           := $(ECO_GDS_DIR)/$(DESIGN).gds
ECO_VIEWS_DIR     := $(ECO_ROOT)/views
ECO_LEF           := $(ECO_VIEWS_DIR)/$(DESIGN).lef
ECO_EQCHECK_DIR   := $(ECO_ROOT)/eqcheck_final

# Release 1.1 as placed in the SoC
RELEASE_FINAL_ODB := $(FINAL_ODB)
RELEASE_FINAL_NET := $(FINAL_DIR)/$(DESIGN).v
RELEASE_FINAL_DEF := $(FINAL_DEF)
RELEASE_LEF       := $(VIEWS_DIR)/$(DESIGN).lef

ECO_ENV = FLOW_TECH=$(TECH_TCL) FLOW_MARGINS=$(MARGINS) FLOW_THREADS=$(THREADS) \
          FLOW_SDC=$(SYNTH_SDC) FLOW_SDC_SHIFT=$(SDC_SHIFT)

.PHONY: eco-synth eco-estimate eco-patch eco-route eco-repair eco-finish eco-gds eco-views \
        eco-eqcheck eco-lef-check eco-lef-check-fail eco-flow

# ---------------------------------------------------------------- content stamps
STAMP_INPUTS_eco_synth    = $(ECO_DESIGN_JSON) $(ECO_RTL_FILES) $(SDC_FUNC) $(MARGINS) tools/synth.tcl \
                            tools/eco.mk flow/settings.mk $(TECH_TCL)
STAMP_INPUTS_eco_estimate = flow/scripts/eco_cones.py $(ECO_SYNTH_NET) $(RELEASE_FINAL_NET) flow/eco.mk $(TECH_TCL)
STAMP_INPUTS_eco_patch    = $(LAYOUT_HOOKS) flow/scripts/eco_patch.tcl flow/scripts/eco_frozen.tcl $(ECO_CHANGES) $(RELEASE_FINAL_ODB) \
                            flow/eco.mk $(TECH_TCL)
STAMP_INPUTS_eco_route    = $(LAYOUT_HOOKS) flow/scripts/eco_route.tcl flow/scripts/eco_frozen.tcl $(ECO_PATCH_ODB) $(SYNTH_SDC) $(SDC_SHIFT) \
                            flow/eco.mk $(TECH_TCL)
STAMP_INPUTS_eco_repair   = $(LAYOUT_HOOKS) flow/scripts/eco_repair.tcl flow/scripts/eco_frozen.tcl flow/scripts/def_changes.py $(ECO_ROUTED_ODB) \
                            $(SYNTH_SDC) $(SDC_SHIFT) $(MARGINS) flow/eco.mk $(TECH_TCL)
STAMP_INPUTS_eco_finish   = $(LAYOUT_HOOKS) flow/scripts/finish.tcl flow/scripts/eco_check.tcl flow/scripts/eco_frozen.tcl $(ECO_REPAIR_ODB) \
                            $(SYNTH_SDC) $(SDC_SHIFT) flow/eco.mk $(TECH_TCL)
STAMP_INPUTS_eco_gds      = flow/scripts/gds.py $(ECO_FINAL_DEF) flow/eco.mk $(TECH_TCL)
STAMP_INPUTS_eco_views    = $(LAYOUT_HOOKS) flow/scripts/views.tcl $(ECO_FINAL_ODB) $(SYNTH_SDC) $(SDC_SHIFT) \
                            flow/eco.mk $(TECH_TCL)

$(STAMP_DIR)/eco_synth.sha:    $(ECO_DESIGN_JSON)
$(STAMP_DIR)/eco_estimate.sha: $(ECO_SYNTH_NET)
$(STAMP_DIR)/eco_patch.sha:    $(ECO_CHANGES)
$(STAMP_DIR)/eco_route.sha:    $(ECO_PATCH_ODB)
$(STAMP_DIR)/eco_repair.sha:   $(ECO_ROUTED_ODB)
$(STAMP_DIR)/eco_finish.sha:   $(ECO_REPAIR_ODB)
$(STAMP_DIR)/eco_gds.sha:      $(ECO_FINAL_DEF)
$(STAMP_DIR)/eco_views.sha:    $(ECO_FINAL_ODB)

# The patched file list exists only once the copy is made.
ECO_RTL_FILES = $(if $(wildcard $(ECO_DESIGN_JSON)),$(shell python3 -c \
                  'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))'))

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

eco-synth: $(ECO_SYNTH_NET)

$(ECO_SYNTH_NET): $(STAMP_DIR)/eco_synth.sha
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call run_synthesis_of,$(ECO_SYNTH_DIR),$(ECO_DESIGN_JSON))
	cat $(ECO_SYNTH_DIR)/reports/results.rpt

# ============================================================================
# Estimate of the new cells
# ============================================================================

# Before any layout change: the endpoints whose logic differs and the cells
# of their new cones, found against the routed netlist of release 1.1. The
# change list is what the patch stage copies into the layout.
eco-estimate: $(ECO_CHANGES)

$(ECO_CHANGES): $(STAMP_DIR)/eco_estimate.sha
	rm -rf $(ECO_ESTIMATE_DIR)
	mkdir -p $(ECO_ESTIMATE_DIR)
	python3 flow/scripts/eco_cones.py --tech $(TECH_TCL) --released $(RELEASE_FINAL_NET) \
	  --patched $(ECO_SYNTH_NET) --report $(ECO_ESTIMATE) --changes $@.new \
	  > $(ECO_ESTIMATE_DIR)/estimate.log 2>&1 || { cat $(ECO_ESTIMATE_DIR)/estimate.log; exit 1; }
	grep "^eco_estimate:" $(ECO_ESTIMATE)
	mv $@.new $@

$(ECO_ESTIMATE): $(ECO_CHANGES)

# ============================================================================
# Patch of the final layout
# ============================================================================

eco-patch: $(ECO_PATCH_ODB)

$(ECO_PATCH_ODB): $(STAMP_DIR)/eco_patch.sha
	rm -rf $(ECO_PATCH_DIR)
	mkdir -p $(ECO_PATCH_DIR)
	$(ECO_ENV) FLOW_FINAL=$(RELEASE_FINAL_ODB) FLOW_CHANGES=$(ECO_CHANGES) FLOW_OUT=$(ECO_PATCH_DIR) \
	  $(call run_layout,flow/scripts/eco_patch.tcl,$(ECO_PATCH_DIR)/patch.log)
	@grep -h "^eco_patch:\|^released:\|^scan_stitch:" $(ECO_PATCH_DIR)/patch.log

# ============================================================================
# Incremental routing
# ============================================================================

eco-route: $(ECO_ROUTED_ODB)

$(ECO_ROUTED_ODB): $(STAMP_DIR)/eco_route.sha
	rm -rf $(ECO_ROUTED_DIR)
	mkdir -p $(ECO_ROUTED_DIR)
	$(ECO_ENV) FLOW_PATCHED=$(ECO_PATCH_ODB) FLOW_TOUCHED=$(ECO_PATCH_DIR)/touched_nets.txt \
	  FLOW_PLACES=$(ECO_PATCH_DIR)/released_places.txt FLOW_REMOVED=$(ECO_PATCH_DIR)/removed.rpt \
	  FLOW_OUT=$(ECO_ROUTED_DIR) \
	  $(call run_layout,flow/scripts/eco_route.tcl,$(ECO_ROUTED_DIR)/route.log)
	@grep -h "^eco_route:" $(ECO_ROUTED_DIR)/route.log

# ============================================================================
# Repair on extraction
# ============================================================================

# The release's repair on the block's own extraction, with the released
# cells kept out of reach: repair adds buffers and sizes the ECO's cells.
eco-repair: $(ECO_REPAIR_ODB)

$(ECO_REPAIR_ODB): $(STAMP_DIR)/eco_repair.sha
	rm -rf $(ECO_REPAIR_DIR)
	mkdir -p $(ECO_REPAIR_DIR)
	$(ECO_ENV) FLOW_ROUTED=$(ECO_ROUTED_ODB) FLOW_OUT=$(ECO_REPAIR_DIR) \
	  FLOW_PLACES=$(ECO_PATCH_DIR)/released_places.txt FLOW_REMOVED=$(ECO_PATCH_DIR)/removed.rpt \
	  $(call run_layout,flow/scripts/eco_repair.tcl,$(ECO_REPAIR_DIR)/eco.log)
	@grep -h "^before:\|^after:\|^eco:" $(ECO_REPAIR_DIR)/eco.log
	python3 flow/scripts/def_changes.py --before $(ECO_ROUTED_DIR)/$(DESIGN).def --after $(ECO_REPAIR_DIR)/$(DESIGN).def \
	  --report $(ECO_REPAIR_DIR)/def_changes.rpt

# ============================================================================
# Finishing
# ============================================================================

# The release's finishing script puts the fill back and runs the final
# checks. The comparison with release 1.1's final DEF names every cell that
# changed, fill included.
eco-finish: $(ECO_FINAL_ODB)

$(ECO_FINAL_ODB): $(STAMP_DIR)/eco_finish.sha
	rm -rf $(ECO_FINAL_DIR)
	mkdir -p $(ECO_FINAL_DIR)
	$(ECO_ENV) FLOW_ROUTED=$(ECO_REPAIR_ODB) FLOW_OUT=$(ECO_FINAL_DIR) \
	  $(call run_layout,flow/scripts/finish.tcl,$(ECO_FINAL_DIR)/finish.log)
	@grep -h "^finish:\|^final:" $(ECO_FINAL_DIR)/finish.log
	FLOW_TECH=$(TECH_TCL) FLOW_FINAL=$@ FLOW_PLACES=$(ECO_PATCH_DIR)/released_places.txt \
	  FLOW_REMOVED=$(ECO_PATCH_DIR)/removed.rpt \
	  $(call run_layout,flow/scripts/eco_check.tcl,$(ECO_FINAL_DIR)/check.log)
	@grep -h "^eco_check:" $(ECO_FINAL_DIR)/check.log
	python3 flow/scripts/def_changes.py --before $(RELEASE_FINAL_DEF) --after $(ECO_FINAL_DEF) \
	  --report $(ECO_FINAL_DIR)/def_changes.rpt
	@echo "eco_finish: fill cells removed $$(grep -c '^cell removed  FILLER_' $(ECO_FINAL_DIR)/def_changes.rpt)," \
	  "added $$(grep -c '^cell added    FILLER_' $(ECO_FINAL_DIR)/def_changes.rpt)," \
	  "changed master $$(grep -c '^cell resized  FILLER_' $(ECO_FINAL_DIR)/def_changes.rpt)"

$(ECO_FINAL_DEF) $(ECO_FINAL_NET): $(ECO_FINAL_ODB)

# ---------------------------------------------------------------- GDS
eco-gds: $(ECO_GDS)

$(ECO_GDS): $(STAMP_DIR)/eco_gds.sha
	rm -rf $(ECO_GDS_DIR)
	mkdir -p $(ECO_GDS_DIR)
	$(KLAYOUT) -zz -rd tech_tcl=$(TECH_TCL) -rd def_file=$(ECO_FINAL_DEF) -rd gds_file=$@ \
	  -r flow/scripts/gds.py > $(ECO_GDS_DIR)/gds.log 2>&1 || { tail -20 $(ECO_GDS_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(ECO_GDS_DIR)/gds.log
	test -s $@

# ============================================================================
# Hand-off views
# ============================================================================

# As the release writes them, from the ECO's final database
eco-views: $(ECO_LEF) $(ECO_GDS)

ECO_VIEWS_ENV = FLOW_TECH=$(TECH_TCL) FLOW_THREADS=$(THREADS) FLOW_FINAL=$(ECO_FINAL_ODB) FLOW_OUT=$(ECO_VIEWS_DIR)

$(ECO_LEF): $(STAMP_DIR)/eco_views.sha
	rm -rf $(ECO_VIEWS_DIR)
	mkdir -p $(ECO_VIEWS_DIR)/work
	grep -v '^ *set_driving_cell' $(SYNTH_SDC) > $(ECO_VIEWS_DIR)/work/func_source.sdc
	grep -v '^ *set_driving_cell' $(SDC_SHIFT) > $(ECO_VIEWS_DIR)/work/shift_source.sdc
	! grep -q 'set_driving_cell' $(ECO_VIEWS_DIR)/work/*_source.sdc
	$(ECO_VIEWS_ENV) FLOW_VIEW=abstract $(call run_layout,flow/scripts/views.tcl,$(ECO_VIEWS_DIR)/work/abstract.log)
	for corner in ss tt ff; do \
	  for mode in $(VIEWS_MODES); do \
	    origin=$$([ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT)); \
	    $(ECO_VIEWS_ENV) FLOW_VIEW=resolve FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_MODE_ORIGIN=$$origin \
	      FLOW_MODE_SDC=$(ECO_VIEWS_DIR)/work/$${mode}_source.sdc \
	      $(call run_layout,flow/scripts/views.tcl,$(ECO_VIEWS_DIR)/work/$${mode}_$${corner}_resolve.log); \
	    $(ECO_VIEWS_ENV) FLOW_VIEW=time FLOW_CORNER=$$corner FLOW_MODE=$$mode \
	      $(call run_layout,flow/scripts/views.tcl,$(ECO_VIEWS_DIR)/work/$${mode}_$${corner}_time.log); \
	  done; \
	done
	@grep -h "^views:" $(ECO_VIEWS_DIR)/work/*_time.log
	test -s $(ECO_VIEWS_DIR)/$(DESIGN).spef
	for view in $(subst $(VIEWS_DIR),$(ECO_VIEWS_DIR),$(VIEWS_LIB) $(VIEWS_SDC)) \
	  $(ECO_VIEWS_DIR)/$(DESIGN).v $(ECO_VIEWS_DIR)/$(DESIGN)_pg.v; do test -s $$view; done

# ---------------------------------------------------------------- LEF check
# The block is placed in the SoC, so its abstract must not change. The
# failing case moves one pin shape of a copy by one grid step.
eco-lef-check: $(ECO_LEF)
	python3 flow/scripts/eco_lef_check.py --released $(RELEASE_LEF) --eco $(ECO_LEF)

eco-lef-check-fail: $(RELEASE_LEF)
	mkdir -p $(ECO_ROOT)/checks
	awk '!done && /^ *RECT/ { $$2 = sprintf("%.3f", $$2 + 0.001); done = 1 } { print }' $(RELEASE_LEF) \
	  > $(ECO_ROOT)/checks/moved_pin.lef
	! cmp -s $(RELEASE_LEF) $(ECO_ROOT)/checks/moved_pin.lef
	if python3 flow/scripts/eco_lef_check.py --released $(RELEASE_LEF) --eco $(ECO_ROOT)/checks/moved_pin.lef; then \
	  echo "eco-lef-check-fail: a moved pin passed"; exit 1; fi
	python3 flow/scripts/eco_lef_check.py --released $(RELEASE_LEF) --eco $(RELEASE_LEF)

# ============================================================================
# Equivalence
# ============================================================================

# The final netlist against the patched RTL's synthesized netlist, register
# by register. Only a proof passes.
eco-eqcheck: $(ECO_FINAL_NET) $(ECO_SYNTH_NET)
	$(call run_equivalence_of,$(ECO_FINAL_NET),$(ECO_SYNTH_NET),$(ECO_EQCHECK_DIR),$(ECO_DESIGN_JSON))
	@tail -2 $(ECO_EQCHECK_DIR).log

# ---------------------------------------------------------------- whole chain
eco-flow: eco-gds eco-views
	$(MAKE) eco-eqcheck
	$(MAKE) eco-lef-check
