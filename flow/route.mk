# ============================================================================
# route.mk
# Clock tree, routing, ECO, finishing, GDS and view rules
# ============================================================================

KLAYOUT   ?= klayout

CTS_DIR   := $(BUILD)/$(DESIGN)/4_cts
CTS_ODB   := $(CTS_DIR)/$(DESIGN).odb
ROUTE_DIR := $(BUILD)/$(DESIGN)/5_route
ROUTE_ODB := $(ROUTE_DIR)/$(DESIGN).odb
ECO_DIR   := $(BUILD)/$(DESIGN)/5_eco
ECO_ODB   := $(ECO_DIR)/$(DESIGN).odb
ECO_DEF   := $(ECO_DIR)/$(DESIGN).def
FINAL_DIR := $(BUILD)/$(DESIGN)/6_final
FINAL_ODB := $(FINAL_DIR)/$(DESIGN).odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
GDS_DIR   := $(BUILD)/$(DESIGN)/7_gds
FINAL_GDS := $(GDS_DIR)/$(DESIGN).gds
FINAL_PNG := $(FINAL_DIR)/$(DESIGN).png
VIEWS_DIR := $(BUILD)/$(DESIGN)/views
VIEWS_LIB := $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_tt.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib

ROUTE_ENV  = FLOW_TECH=$(TECH_TCL) FLOW_MARGINS=$(MARGINS) FLOW_THREADS=$(THREADS) \
             FLOW_SDC=$(SYNTH_SDC) FLOW_SDC_SHIFT=$(SDC_SHIFT)

.PHONY: cts route eco finish gds views routed-picture

# ---------------------------------------------------------------- content stamps
STAMP_INPUTS_cts    = $(LAYOUT_HOOKS) flow/scripts/cts.tcl $(PLACE_ODB) $(SYNTH_SDC) $(SDC_SHIFT) $(MARGINS) \
                      flow/settings.mk flow/route.mk $(TECH_TCL)
STAMP_INPUTS_route  = $(LAYOUT_HOOKS) flow/scripts/route.tcl $(CTS_ODB) $(SYNTH_SDC) $(SDC_SHIFT) $(MARGINS) \
                      flow/settings.mk flow/route.mk $(TECH_TCL)
STAMP_INPUTS_eco    = $(LAYOUT_HOOKS) flow/scripts/eco.tcl flow/scripts/def_changes.py $(ROUTE_ODB) $(SYNTH_SDC) \
                      $(SDC_SHIFT) $(MARGINS) flow/route.mk $(TECH_TCL)
STAMP_INPUTS_finish = $(LAYOUT_HOOKS) flow/scripts/finish.tcl $(ECO_ODB) $(SYNTH_SDC) $(SDC_SHIFT) \
                      flow/route.mk $(TECH_TCL)
STAMP_INPUTS_gds    = flow/scripts/gds.py $(FINAL_DEF) flow/route.mk $(TECH_TCL)
STAMP_INPUTS_views  = $(LAYOUT_HOOKS) flow/scripts/views.tcl $(FINAL_ODB) $(SYNTH_SDC) $(SDC_SHIFT) flow/route.mk $(TECH_TCL)

$(STAMP_DIR)/cts.sha:    $(PLACE_ODB)
$(STAMP_DIR)/route.sha:  $(CTS_ODB)
$(STAMP_DIR)/eco.sha:    $(ROUTE_ODB)
$(STAMP_DIR)/finish.sha: $(ECO_ODB)
$(STAMP_DIR)/gds.sha:    $(FINAL_DEF)
$(STAMP_DIR)/views.sha:  $(FINAL_ODB)

# ============================================================================
# Clock tree
# ============================================================================

cts: $(CTS_ODB)

$(CTS_ODB): $(STAMP_DIR)/cts.sha
	rm -rf $(CTS_DIR)
	mkdir -p $(CTS_DIR)
	$(ROUTE_ENV) FLOW_PLACED=$(PLACE_ODB) FLOW_OUT=$(CTS_DIR) \
	  $(call run_layout,flow/scripts/cts.tcl,$(CTS_DIR)/cts.log)
	@grep -h "^cts: [a-z]*_[a-z]* " $(CTS_DIR)/cts.log

# ============================================================================
# Routing
# ============================================================================

route: $(ROUTE_ODB)

$(ROUTE_ODB): $(STAMP_DIR)/route.sha
	rm -rf $(ROUTE_DIR)
	mkdir -p $(ROUTE_DIR)
	$(ROUTE_ENV) FLOW_CTS=$(CTS_ODB) FLOW_OUT=$(ROUTE_DIR) \
	  $(call run_layout,flow/scripts/route.tcl,$(ROUTE_DIR)/route.log)
	@grep -h "^route:\|^repaired:" $(ROUTE_DIR)/route.log

# ============================================================================
# ECO
# ============================================================================

# Repair on the routed block's own extraction, with incremental routing of
# the nets it touches. A block with no violations is passed on unchanged.
# The DEF comparison also counts the wires that the router moved aside.
eco: $(ECO_ODB)

$(ECO_ODB): $(STAMP_DIR)/eco.sha
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	$(ROUTE_ENV) FLOW_ROUTED=$(ROUTE_ODB) FLOW_OUT=$(ECO_DIR) \
	  $(call run_layout,flow/scripts/eco.tcl,$(ECO_DIR)/eco.log)
	@grep -h "^before:\|^after:\|^eco:" $(ECO_DIR)/eco.log
	python3 flow/scripts/def_changes.py --before $(ROUTE_DIR)/$(DESIGN).def --after $(ECO_DEF) \
	  --report $(ECO_DIR)/def_changes.rpt

$(ECO_DEF): $(ECO_ODB)

# ============================================================================
# Finishing
# ============================================================================

finish: $(FINAL_ODB)

$(FINAL_ODB): $(STAMP_DIR)/finish.sha
	rm -rf $(FINAL_DIR)
	mkdir -p $(FINAL_DIR)
	$(ROUTE_ENV) FLOW_ROUTED=$(ECO_ODB) FLOW_OUT=$(FINAL_DIR) \
	  $(call run_layout,flow/scripts/finish.tcl,$(FINAL_DIR)/finish.log)
	@grep -h "^finish:\|^final:" $(FINAL_DIR)/finish.log

$(FINAL_DEF): $(FINAL_ODB)

# ---------------------------------------------------------------- GDS
# The GDS has a folder of its own. In the final stage's folder it was lost
# whenever that stage reran, while its stamp, unchanged, kept it from being
# merged again.
gds: $(FINAL_GDS)

$(FINAL_GDS): $(STAMP_DIR)/gds.sha
	rm -rf $(GDS_DIR)
	mkdir -p $(GDS_DIR)
	$(KLAYOUT) -zz -rd tech_tcl=$(TECH_TCL) -rd def_file=$(FINAL_DEF) -rd gds_file=$@ \
	  -r flow/scripts/gds.py > $(GDS_DIR)/gds.log 2>&1 || { tail -20 $(GDS_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(GDS_DIR)/gds.log
	test -s $@

# ---------------------------------------------------------------- routed picture
# The supply nets are hidden, or the straps cover the signal wires.
routed-picture: $(FINAL_PNG)
finish: $(FINAL_PNG)

$(FINAL_PNG): $(FINAL_DEF)
	printf '%s\n' \
	  'source $$::env(FLOW_TECH)' \
	  'read_lef $$tech_lef' \
	  'foreach lef [concat $$cell_lefs $$macro_lefs] { read_lef $$lef }' \
	  'read_def $$::env(FLOW_DEF)' \
	  'save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $$::env(FLOW_PNG)' \
	  > $(FINAL_DIR)/picture.tcl
	FLOW_TECH=$(TECH_TCL) FLOW_DEF=$(FINAL_DEF) FLOW_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(FINAL_DIR)/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	test -s $@

# ============================================================================
# Hand-off views
# ============================================================================

# The views are timed without the SDC's driving cells, which would count a
# slow input buffer into every arc of the models. Each corner and mode has
# its own constraints file, whose port delays are resolved to numbers on the
# routed block and then timed against the referenced ones.
views: $(VIEWS_DIR)/$(DESIGN).lef $(FINAL_GDS)

VIEWS_MODES := func shift
VIEWS_SDC   := $(foreach mode,$(VIEWS_MODES),$(foreach corner,ss tt ff,$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEWS_ENV    = FLOW_TECH=$(TECH_TCL) FLOW_THREADS=$(THREADS) FLOW_FINAL=$(FINAL_ODB) FLOW_OUT=$(VIEWS_DIR)

$(VIEWS_DIR)/$(DESIGN).lef: $(STAMP_DIR)/views.sha
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/work
	grep -v '^ *set_driving_cell' $(SYNTH_SDC) > $(VIEWS_DIR)/work/func_source.sdc
	grep -v '^ *set_driving_cell' $(SDC_SHIFT) > $(VIEWS_DIR)/work/shift_source.sdc
	! grep -q 'set_driving_cell' $(VIEWS_DIR)/work/*_source.sdc
	$(VIEWS_ENV) FLOW_VIEW=abstract $(call run_layout,flow/scripts/views.tcl,$(VIEWS_DIR)/work/abstract.log)
	for corner in ss tt ff; do \
	  for mode in $(VIEWS_MODES); do \
	    origin=$$([ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT)); \
	    $(VIEWS_ENV) FLOW_VIEW=resolve FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_MODE_ORIGIN=$$origin \
	      FLOW_MODE_SDC=$(VIEWS_DIR)/work/$${mode}_source.sdc \
	      $(call run_layout,flow/scripts/views.tcl,$(VIEWS_DIR)/work/$${mode}_$${corner}_resolve.log); \
	    $(VIEWS_ENV) FLOW_VIEW=time FLOW_CORNER=$$corner FLOW_MODE=$$mode \
	      $(call run_layout,flow/scripts/views.tcl,$(VIEWS_DIR)/work/$${mode}_$${corner}_time.log); \
	  done; \
	done
	@grep -h "^views:" $(VIEWS_DIR)/work/*_time.log
	test -s $(VIEWS_DIR)/$(DESIGN).spef
	for view in $(VIEWS_LIB) $(VIEWS_SDC) $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v; do test -s $$view; done
