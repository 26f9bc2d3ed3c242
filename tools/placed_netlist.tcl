# ============================================================================
# placed_netlist.tcl
# laypnr export of a placed database as Verilog
# ============================================================================
#
# NETLIST_TECH, NETLIST_ODB and NETLIST_OUT come from the environment.

source $::env(NETLIST_TECH)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
