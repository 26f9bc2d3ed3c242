# ============================================================================
# eco_checks.mk
# Own checks of the release 1.2 ECO layout
# ============================================================================

# The checks of release 1.1 run again with the ECO tree as the build
# folder. Its floorplan, grid, placement and clock tree stages are links to
# release 1.1's, which the ECO starts from and never rebuilds, and the
# checkpoints are held old so that the sub-make rebuilds none of them.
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

ECO_TREE_FILES   = tech/tech.tcl $(foreach stage,1_synth,$(DESIGN)/$(stage)/$(DESIGN).v) \
                   $(foreach stage,$(ECO_LINKED) 5_route 5_eco 6_final,$(DESIGN)/$(stage)/$(DESIGN).odb \
                     $(DESIGN)/$(stage)/$(DESIGN).def) \
                   $(DESIGN)/7_gds/$(DESIGN).gds $(DESIGN)/views/$(DESIGN).lef
ECO_HELD_OLD     = $(foreach file,$(ECO_TREE_FILES),-o $(ECO_BUILD)/$(file))

.PHONY: eco-check-tree eco-own-checks

eco-check-tree:
	mkdir -p $(ECO_BUILD)/$(DESIGN)
	ln -sfn ../tech $(ECO_BUILD)/tech
	for stage in $(ECO_LINKED); do ln -sfn ../../$(DESIGN)/$$stage $(ECO_BUILD)/$(DESIGN)/$$stage; done
	for file in $(ECO_TREE_FILES); do test -s $(ECO_BUILD)/$$file || { echo "eco_checks: $(ECO_BUILD)/$$file is missing"; exit 1; }; done

eco-own-checks: eco-check-tree
	$(MAKE) -k $(ECO_OWN_CHECKS) $(ECO_HELD_OLD) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) \
	  SIGNOFF_FULL=$(ECO_SIGNOFF_OUT) SCAN_LENGTHS_LOG=$(ECO_BUILD)/$(DESIGN)/5_patch/patch.log
