# ============================================================================
# views.tcl
# Hand-off views of the finished block
# ============================================================================

set final_db   $::env(FLOW_FINAL)
set view_sdc   $::env(FLOW_VIEW_SDC)
set view       $::env(FLOW_VIEW)
set out_dir    $::env(FLOW_OUT)
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

# Each corner's Liberty is written in a session of its own. With several
# corners loaded, the model of the fast corner takes the slow clock-to-output.
switch $view {
  abstract { set lib_files $lib_files_tt }
  ss       { set lib_files $lib_files_ss }
  tt       { set lib_files $lib_files_tt }
  ff       { set lib_files $lib_files_ff }
  default  { error "views: unknown view $view" }
}

# ============================================================================
# Design
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_db $final_db

set ::clock_tree_built 1
read_sdc $view_sdc

# ============================================================================
# Abstract, netlist, parasitics and constraints
# ============================================================================

if {$view eq "abstract"} {
  write_abstract_lef $out_dir/iqe.lef
  write_verilog      $out_dir/iqe.v
  write_sdc          $out_dir/iqe.sdc

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/iqe.spef
  exit 0
}

# ============================================================================
# Timing model
# ============================================================================

read_spef $out_dir/iqe.spef
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name iqe_top_$view -cell_name iqe_top $out_dir/iqe_$view.lib
