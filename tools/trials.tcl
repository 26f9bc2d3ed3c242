# ============================================================================
# trials.tcl
# Trials that the layout tool takes back
# ============================================================================

# laypnr's trials restore the netlist, wires, parasitics and constraints on
# an undo, and nest.
proc trial_begin {} {
  begin_trial
}

proc trial_keep {} {
  end_trial -keep
}

proc trial_undo {} {
  end_trial -undo
}
