# ============================================================================
# iqe_shift.sdc
# Scan shift mode constraints, times in ps
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clock pins on one 100 MHz waveform, so the two
# clocks are timed together here and no path between them is an exception.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The flow sets clock_tree_built to 1 and sources this file again once the
# tree exists, so the port budgets follow the real clock arrival.
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ============================================================================
# Ports
# ============================================================================

set core_inputs  [get_ports -filter "direction == input"  {axi_* xlt_* rst_n}]
set core_outputs [get_ports -filter "direction == output" {axi_* xlt_*}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_inputs  [get_ports {ring_rst_n ring_node_id* ring_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set shift_enable [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk: functional ports and core chains
set_input_delay  {*}[at_mean_arrival clk] -max 3000 [concat $core_inputs $core_scan_in]
set_input_delay  {*}[at_mean_arrival clk] -min 0    [concat $core_inputs $core_scan_in]
set_output_delay {*}[at_mean_arrival clk] -max 3000 [concat $core_outputs $core_scan_out]
set_output_delay {*}[at_mean_arrival clk] -min 0    [concat $core_outputs $core_scan_out]

# ---------------------------------------------------------------- ring_clk: ring ports and ring chain
set_input_delay  {*}[at_mean_arrival ring_clk] -max 3000 $ring_inputs
set_input_delay  {*}[at_mean_arrival ring_clk] -min 0    $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 3000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0    $ring_outputs

# ---------------------------------------------------------------- clk: shift enable to both domains
set_input_delay  {*}[at_mean_arrival clk] -max 3000 $shift_enable
set_input_delay  {*}[at_mean_arrival clk] -min 0    $shift_enable
