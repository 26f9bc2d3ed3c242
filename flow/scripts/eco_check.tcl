# ============================================================================
# eco_check.tcl
# Released cell places in the finished ECO layout
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_TECH)
source $script_dir/eco_frozen.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(FLOW_FINAL)

if {[check_places [ord::get_db_block] $::env(FLOW_PLACES) $::env(FLOW_REMOVED) eco_check] > 0} {
  exit 1
}
