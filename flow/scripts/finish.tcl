# ============================================================================
# finish.tcl
# Fill, final checks and the final checkpoint
# ============================================================================

set routed_db  $::env(FLOW_ROUTED)
set sdc_func   $::env(FLOW_SDC)
set sdc_shift  $::env(FLOW_SDC_SHIFT)
set out_dir    $::env(FLOW_OUT)
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

# ============================================================================
# Design
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $lib_files_ss [lrange $lib_files_ff 0 end-[llength $macro_libs]]] {
  read_liberty $lib
}
read_db $routed_db

set ::clock_tree_built 1
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
define_scene func_slow  -mode func  -liberty $lib_files_ss
define_scene func_fast  -mode func  -liberty $lib_files_ff
define_scene shift_slow -mode shift -liberty $lib_files_ss
define_scene shift_fast -mode shift -liberty $lib_files_ff
set_mode func

# ============================================================================
# Fill
# ============================================================================

# A gap takes the implant of the cells beside it, so fillers and decaps of
# every Vt are offered, not only the first Vt's list of the set-up.
set fill_masters {}
foreach cell $fill_cells {
  foreach vt $vt_order {
    set master [regsub {_75t_\w+$} $cell "_75t_[string map {VT {}} $vt]"]
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      error "finish: no fill master $master"
    }
    lappend fill_masters $master
  }
}
filler_placement $fill_masters
global_connect

# ============================================================================
# Checks
# ============================================================================

set failures {}

if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$antennas > 0} {
  lappend failures "antennas: $antennas violations"
}

# Every supply pin must be on its net after the fill.
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "supplies: $floating supply pins on no net"
}

set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    incr fill_count
  }
}
puts "finish: [llength [$block getInsts]] instances, $fill_count of them fill"
report_design_area

# ============================================================================
# Checkpoint
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches from the database.
write_db      $out_dir/iqe.odb
write_def     $out_dir/iqe.def
write_verilog $out_dir/iqe.v
set_mode func
write_sdc $out_dir/iqe.sdc

# ============================================================================
# Extracted timing
# ============================================================================

# Extraction refuses a layout with shorts. The checkpoint above stands, and
# the router's own count tells the cause.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "finish: WARNING extraction refused the layout ($message), so no final timing"
  foreach failure $failures {
    puts "finish: FAILED $failure"
  }
  exit [expr {[llength $failures] > 0}]
}

# Extraction alone leaves the timer without wires. It then read a hold miss
# of 21 ps on a scan-in path that passes by 128 ps with the wires, so the
# parasitics reach the timer through a SPEF file.
write_spef $out_dir/iqe.spef
read_spef  $out_dir/iqe.spef

# Port budgets from the reference register of the extracted clock
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
set_mode func

foreach name {func_slow func_fast shift_slow shift_fast} {
  set scene [sta::find_scene $name]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  puts [format "final: %-10s setup %8.2f tns %10.2f  hold %8.2f tns %10.2f ps" \
    $name $setup $setup_tns $hold $hold_tns]
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew}
report_checks -path_delay min -fields {fanout capacitance slew}

foreach failure $failures {
  puts "finish: FAILED $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "finish: checks passed"
