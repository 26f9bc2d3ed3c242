# ============================================================================
# tools.mk
# Commands of the team's synthesis, layout and verification tools
# ============================================================================

# ---------------------------------------------------------------- programs
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# ---------------------------------------------------------------- synthesis
# $(call run_synthesis,OUT_DIR)
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl $(TECH_TCL) $(1) $(THREADS) $(DESIGN_JSON) \
                > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }

# ---------------------------------------------------------------- layout
# Hooks that the layout scripts source; every layout stage's stamp counts
# them.
LAYOUT_HOOKS := tools/estimates.tcl tools/tracks.tcl tools/hold.tcl tools/setup.tcl

# $(call run_layout,SCRIPT,LOG)
# The layout scripts source FLOW_ESTIMATE_HOOK after the RC table, when set.
run_layout = FLOW_ESTIMATE_HOOK=tools/estimates.tcl FLOW_TRACKS_HOOK=tools/tracks.tcl FLOW_HOLD_HOOK=tools/hold.tcl FLOW_SETUP_HOOK=tools/setup.tcl \
             $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1) \
             > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# $(call run_layout_hook,SCRIPT,LOG,HOOK) runs a script with another estimate
# hook, for the bad-input cases of the checks.
run_layout_hook = FLOW_ESTIMATE_HOOK=$(3) FLOW_TRACKS_HOOK=tools/tracks.tcl FLOW_HOLD_HOOK=tools/hold.tcl FLOW_SETUP_HOOK=tools/setup.tcl \
                  $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1) \
                  > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# ---------------------------------------------------------------- simulation
# $(call run_simulation,FILE_LIST,TOP,SEED)
run_simulation = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# $(call run_simulation_activity,FILE_LIST,TOP,SEED,TIMESCALE,ACTIVITY,SCOPE)
# The bench sources carry no timescale, so the bench's own must be given:
# without it the clock half periods round to whole nanoseconds. Unpacked
# arrays are written to the activity only with +vcd_arrays.
run_simulation_activity = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --timescale $(4) \
                          --threads 1 --build-threads 1 +vcd_arrays --activity $(5) --activity-scope $(6)

# $(call run_simulation_waveform,FILE_LIST,TOP,SEED,TIMESCALE,VCD)
run_simulation_waveform = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --timescale $(4) \
                          --threads 1 --build-threads 1 +vcd_arrays -vcd $(5)

# ---------------------------------------------------------------- equivalence
# $(call run_equivalence,NETLIST,STAGES_DIR_OR_NETLIST,WORK_DIR)
run_equivalence = tclsh tools/eqcheck_job.tcl $(TECH_TCL) $(1) $(2) $(3) $(THREADS) $(DESIGN_JSON) \
                  > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }

# $(call run_placed_netlist,ODB,VERILOG)
run_placed_netlist = NETLIST_TECH=$(TECH_TCL) NETLIST_ODB=$(1) NETLIST_OUT=$(2) \
                     $(call run_layout,tools/placed_netlist.tcl,$(2).log)

# ---------------------------------------------------------------- equivalence targets
EQUIVALENCE_TARGETS := eqcheck eqcheck-place

.PHONY: $(EQUIVALENCE_TARGETS)

eqcheck: $(SYNTH_NET)
	$(call run_equivalence,$(SYNTH_NET),$(SYNTH_DIR)/stages,$(BUILD)/$(DESIGN)/eqcheck_synth)
	@tail -2 $(BUILD)/$(DESIGN)/eqcheck_synth.log

eqcheck-place: $(PLACE_ODB)
	$(call run_placed_netlist,$(PLACE_ODB),$(PLACE_DIR)/iqe_placed.v)
	$(call run_equivalence,$(PLACE_DIR)/iqe_placed.v,$(SYNTH_NET),$(BUILD)/$(DESIGN)/eqcheck_place)
	@tail -2 $(BUILD)/$(DESIGN)/eqcheck_place.log
