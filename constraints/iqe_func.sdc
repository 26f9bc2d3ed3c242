# ============================================================================
# iqe_func.sdc
# Functional mode constraints, times in ps
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 1052 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The flow sets clock_tree_built to 1 and sources this file again once the
# tree exists, so the port budgets follow the real clock arrival.
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# ---------------------------------------------------------------- mode
# Functional mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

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

set axi_inputs   [get_ports -filter "direction == input"  axi_*]
set axi_outputs  [get_ports -filter "direction == output" axi_*]
set xlt_inputs   [get_ports -filter "direction == input"  xlt_*]
set xlt_outputs  [get_ports -filter "direction == output" xlt_*]
set ring_inputs  [get_ports {ring_rst_n ring_node_id* ring_in_*}]
set ring_outputs [get_ports ring_out_*]
set core_inputs  [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_in  [get_ports {scan_in[8]}]
set ring_scan_out [get_ports {scan_out[8]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk: AXI4 master
set_input_delay  {*}[at_mean_arrival clk] -max 600 $axi_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0   $axi_inputs
set_output_delay {*}[at_mean_arrival clk] -max 600 $axi_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0   $axi_outputs

# ---------------------------------------------------------------- clk: translation pipeline
set_input_delay  {*}[at_mean_arrival clk] -max 420 $xlt_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0   $xlt_inputs
set_output_delay {*}[at_mean_arrival clk] -max 420 $xlt_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0   $xlt_outputs

# ---------------------------------------------------------------- clk: reset and core scan chains
set_input_delay  {*}[at_mean_arrival clk] -max 600 $core_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0   $core_inputs
set_output_delay {*}[at_mean_arrival clk] -max 600 $core_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0   $core_outputs

# ---------------------------------------------------------------- ring_clk: configuration ring
set_input_delay  {*}[at_mean_arrival ring_clk] -max 2000 $ring_inputs
set_input_delay  {*}[at_mean_arrival ring_clk] -min 0    $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 2000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0    $ring_outputs

# ---------------------------------------------------------------- ring_clk: ring scan chain
set_input_delay  {*}[at_mean_arrival ring_clk] -max 600 $ring_scan_in
set_input_delay  {*}[at_mean_arrival ring_clk] -min 0   $ring_scan_in
set_output_delay {*}[at_mean_arrival ring_clk] -max 600 $ring_scan_out
set_output_delay {*}[at_mean_arrival ring_clk] -min 0   $ring_scan_out

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# The Gray-coded FIFO pointers and reset handshakes cross through
# synchronizers. Their skew between bits is bounded to one core period.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
# Same bound in the other direction.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
