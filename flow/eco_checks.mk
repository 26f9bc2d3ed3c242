# ============================================================================
# eco_checks.mk
# Own checks of the release 1.2 ECO layout
# ============================================================================

# The checks of release 1.1 run again with the ECO tree as the build
# folder. Its floorplan, grid, placement and clock tree stages are links to
# release 1.1's, which the ECO starts from and never rebuilds, and the
# checkpoints are held old so that the sub-make rebuilds none of them.
# Every ECO stage reads release 1.1's synthesized constraints, so the
# checks take them too.
#
# Left out on the ECO layout: check-slack, since the post-clock-tree
# correlation needs a clock tree built for this layout and the ECO keeps
# release 1.1's; scan-shift and scan-shift-cut, which simulate the placed
# netlist, also release 1.1's. scan-shift-final simulates the ECO's final
# netlist with the chain lengths of its stitch.
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff_eco
ECO_OWN_CHECKS  := four-state scan-shift-final check-counts check-wirecap clock-report check-scripts-fail \
                   check-views check-handoff-fail worst-paths instance-counts toggle-coverage-waves \
                   toggle-coverage-fail power-split power-split-fail hold-chains
ECO_LINKED      := 2_floorplan 2_grid 3_place 4_cts

ECO_TREE_FILES   = tech/tech.tcl $(DESIGN)/1_synth/$(DESIGN).v $(DESIGN)/1_synth/$(DESIGN).sdc \
                   $(foreach stage,$(ECO_LINKED) 5_route 5_eco 6_final,$(DESIGN)/$(stage)/$(DESIGN).odb \
                     $(DESIGN)/$(stage)/$(DESIGN).def) \
                   $(DESIGN)/7_gds/$(DESIGN).gds $(DESIGN)/views/$(DESIGN).lef
ECO_HELD_OLD     = $(foreach file,$(ECO_TREE_FILES),-o $(ECO_BUILD)/$(file))

.PHONY: eco-check-tree eco-own-checks

eco-check-tree:
	mkdir -p $(ECO_BUILD)/$(DESIGN)
	ln -sfn ../tech $(ECO_BUILD)/tech
	for stage in $(ECO_LINKED); do ln -sfn ../../$(DESIGN)/$$stage $(ECO_BUILD)/$(DESIGN)/$$stage; done
	ln -sfn ../../../$(DESIGN)/1_synth/$(DESIGN).sdc $(ECO_BUILD)/$(DESIGN)/1_synth/$(DESIGN).sdc
	for file in $(ECO_TREE_FILES); do test -s $(ECO_BUILD)/$$file || { echo "eco_checks: $(ECO_BUILD)/$$file is missing"; exit 1; }; done

eco-own-checks: eco-check-tree
	$(MAKE) -k $(ECO_OWN_CHECKS) $(ECO_HELD_OLD) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) \
	  SIGNOFF_FULL=$(ECO_SIGNOFF_OUT) SCAN_LENGTHS_LOG=$(ECO_BUILD)/$(DESIGN)/5_patch/patch.log

# ---------------------------------------------------------------- detailed abstract
# The wires' own obstructions, as release 1.1 handed them off. The ECO's
# swept cells and rerouted nets change them, so this comparison fails.
.PHONY: eco-lef-check-detailed

eco-lef-check-detailed: $(ECO_LEF) $(RELEASE_LEF)
	python3 flow/scripts/eco_lef_check.py --released $(VIEWS_DIR)/work/$(DESIGN)_detailed.lef \
	  --eco $(ECO_VIEWS_DIR)/work/$(DESIGN)_detailed.lef

# ---------------------------------------------------------------- picture
# The ECO layout rendered without wires, with each added or resized cell
# filled red and each swept cell outlined in cyan at its released place.
# The halved copy is committed.
ECO_PICTURE_DIR := $(ECO_ROOT)/picture
ECO_README_PNG  := doc/images/iqe_eco_layout.png

.PHONY: eco-picture

eco-picture: $(ECO_FINAL_DEF) $(RELEASE_FINAL_DEF)
	mkdir -p $(ECO_PICTURE_DIR) $(dir $(ECO_README_PNG))
	printf '%s\n' \
	  'source $$::env(FLOW_TECH)' \
	  'read_lef $$tech_lef' \
	  'foreach lef [concat $$cell_lefs $$macro_lefs] { read_lef $$lef }' \
	  'read_def $$::env(FLOW_DEF)' \
	  'set die [[ord::get_db_block] getDieArea]' \
	  'set area [lmap value [list [$$die xMin] [$$die yMin] [$$die xMax] [$$die yMax]] {ord::dbu_to_microns $$value}]' \
	  'save_image -area $$area -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} $$::env(FLOW_PNG)' \
	  'set out [open $$::env(FLOW_AREA) w]; puts $$out $$area; close $$out' \
	  'set out [open $$::env(FLOW_MASTERS) w]' \
	  'foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] { puts $$out "[$$master getName] [expr {[ord::dbu_to_microns [$$master getWidth]] * [ord::dbu_to_microns [$$master getHeight]]}]" } }' \
	  'close $$out' \
	  > $(ECO_PICTURE_DIR)/picture.tcl
	FLOW_TECH=$(TECH_TCL) FLOW_DEF=$(ECO_FINAL_DEF) FLOW_PNG=$(ECO_PICTURE_DIR)/layout.png FLOW_AREA=$(ECO_PICTURE_DIR)/area.txt FLOW_MASTERS=$(ECO_PICTURE_DIR)/masters.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(ECO_PICTURE_DIR)/picture.tcl > $(ECO_PICTURE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_PICTURE_DIR)/picture.log; exit 1; }
	python3 flow/scripts/eco_picture.py --released $(RELEASE_FINAL_DEF) --eco $(ECO_FINAL_DEF) \
	  --image $(ECO_PICTURE_DIR)/layout.png --area $$(cat $(ECO_PICTURE_DIR)/area.txt) --resolution 0.1 \
	  --masters $(ECO_PICTURE_DIR)/masters.txt \
	  --out $(ECO_PICTURE_DIR)/marked.png | tee $(ECO_PICTURE_DIR)/picture.rpt
	python3 flow/scripts/shrink_png.py $(ECO_PICTURE_DIR)/marked.png $(ECO_README_PNG)
	test -s $(ECO_README_PNG)
