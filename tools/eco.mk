# ============================================================================
# eco.mk
# Tool command lines of the release 1.2 ECO stages
# ============================================================================

# The release macros of tools.mk take the released design description. These
# take the design description as a word, for the patched copy.

# ---------------------------------------------------------------- synthesis
# $(call run_synthesis_of,OUT_DIR,DESIGN_JSON)
run_synthesis_of = $(SYNTH_TOOL) tools/synth.tcl $(TECH_TCL) $(1) $(THREADS) $(2) \
                   > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }

# ---------------------------------------------------------------- equivalence
# $(call run_equivalence_of,NETLIST,STAGES_DIR_OR_NETLIST,WORK_DIR,DESIGN_JSON)
run_equivalence_of = tclsh tools/eqcheck_job.tcl $(TECH_TCL) $(1) $(2) $(3) $(THREADS) $(4) \
                     > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }
