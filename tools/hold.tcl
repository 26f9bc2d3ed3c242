# ============================================================================
# hold.tcl
# Hold repair options of the layout tool
# ============================================================================

# The layout tool's hold repair also pads ends that already meet the margin
# narrowly, which takes them several ps past it. This option leaves them, so
# that repair ends at the margin table's slack.
set ::hold_repair_options {-hold_missed_only}
