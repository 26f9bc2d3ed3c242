# ============================================================================
# layout.mk
# Placement picture and floorplan check rules
# ============================================================================

OPENROAD        ?= openroad
PLACE_PNG       := $(PLACE_DIR)/$(DESIGN).png
FLOORPLAN_CHECK := $(CHECK_DIR)/floorplan.log

.PHONY: picture check-floorplan

# ---------------------------------------------------------------- placement picture
# OpenROAD's renderer reads the placed DEF. The supply nets are hidden, or
# the grid covers every cell.
picture: $(PLACE_PNG)
place: $(PLACE_PNG)

$(PLACE_PNG): $(PLACE_DEF)
	printf '%s\n' \
	  'source $$::env(FLOW_TECH)' \
	  'read_lef $$tech_lef' \
	  'foreach lef [concat $$cell_lefs $$macro_lefs] { read_lef $$lef }' \
	  'read_def $$::env(FLOW_DEF)' \
	  'save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $$::env(FLOW_PNG)' \
	  > $(PLACE_DIR)/picture.tcl
	FLOW_TECH=$(TECH_TCL) FLOW_DEF=$(PLACE_DEF) FLOW_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(PLACE_DIR)/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	test -s $@

# ---------------------------------------------------------------- floorplan and scan targets
check-floorplan: $(PLACE_DEF)
	mkdir -p $(CHECK_DIR)
	FLOW_TECH=$(TECH_TCL) FLOW_DEF=$(PLACE_DEF) \
	  $(call run_layout,flow/scripts/check_floorplan.tcl,$(FLOORPLAN_CHECK))
	@grep -h "^check_floorplan:" $(FLOORPLAN_CHECK)

ci-flow: check-floorplan

# ---------------------------------------------------------------- small picture for the README
# Rendered from the latest layout at a coarse resolution and committed, so
# that the README shows the block without a build.
LAYOUT_DEF_FOR_PICTURE ?= $(PLACE_DEF)
README_PNG             := doc/images/iqe_layout.png

.PHONY: readme-picture

readme-picture: $(LAYOUT_DEF_FOR_PICTURE)
	mkdir -p $(dir $(README_PNG))
	printf '%s\n' \
	  'source $$::env(FLOW_TECH)' \
	  'read_lef $$tech_lef' \
	  'foreach lef [concat $$cell_lefs $$macro_lefs] { read_lef $$lef }' \
	  'read_def $$::env(FLOW_DEF)' \
	  'save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $$::env(FLOW_PNG)' \
	  > $(BUILD)/readme_picture.tcl
	FLOW_TECH=$(TECH_TCL) FLOW_DEF=$(LAYOUT_DEF_FOR_PICTURE) FLOW_PNG=$(BUILD)/readme_picture.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(BUILD)/readme_picture.tcl > $(BUILD)/readme_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/readme_picture.log; exit 1; }
	python3 flow/scripts/shrink_png.py $(BUILD)/readme_picture.png $(README_PNG)
	test -s $(README_PNG)

# ---------------------------------------------------------------- placed endpoints by class
# Setup endpoints of the placement under PLACED_BOUND ps, timed as
# placement times them, counted by path class.
PLACED_BOUND ?= 124
PLACED_PATHS := $(CHECK_DIR)/placed_paths

.PHONY: placed-paths

placed-paths:
	mkdir -p $(PLACED_PATHS)
	FLOW_TECH=$(TECH_TCL) FLOW_THREADS=$(THREADS) FLOW_DB=$(PLACE_ODB) FLOW_SDC=$(SYNTH_SDC) \
	  FLOW_OUT=$(PLACED_PATHS)/endpoints.tsv FLOW_SLACK_MAX=$(PLACED_BOUND) \
	  $(call run_layout,flow/scripts/placed_paths.tcl,$(PLACED_PATHS)/placed_paths.log)
	python3 flow/scripts/path_classes.py $(PLACED_PATHS)/endpoints.tsv --bound $(PLACED_BOUND) \
	  --report $(PLACED_PATHS)/classes.rpt
