# ============================================================================
# repair_buffer_need.tcl
# Limits and slack with each repair buffer tree removed
# ============================================================================

set mode       $::env(FLOW_MODE)
set db_file    $::env(FLOW_DB)
set sdc_file   $::env(FLOW_SDC)
set slack_aim  $::env(FLOW_SLACK_AIM)
set out_dir    $::env(FLOW_OUT)
set script_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
  puts "repair_buffer_need: FAILED $message"
  exit 1
}

if {$mode ni {placement routed}} {
  fail "mode $mode is neither placement nor routed"
}
if {![string is double -strict $slack_aim]} {
  fail "slack aim '$slack_aim' is not a number"
}
set inputs [list $db_file $sdc_file]
if {$mode eq "routed"} {
  set spef_file $::env(FLOW_SPEF)
  lappend inputs $spef_file
}
foreach path $inputs {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
if {![info exists ::env(FLOW_TRIAL_HOOK)] || ![file isfile $::env(FLOW_TRIAL_HOOK)]} {
  fail "no trial hook"
}
source $::env(FLOW_TRIAL_HOOK)
file delete -force $out_dir
file mkdir $out_dir/patches $out_dir/violations

# ============================================================================
# Design
# ============================================================================

# Setup at the slow corner, as the placement stage and sign-off time it
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files_ss {
  read_liberty $lib
}
read_db $db_file
source $rc_file
if {[info exists ::env(FLOW_ESTIMATE_HOOK)]} {
  source $::env(FLOW_ESTIMATE_HOOK)
}

# The routed block is read with sign-off's parasitics before the SDC,
# whose port budgets read the clock arrival, and again after it, because a
# load set by the SDC is timed wrongly until the SPEF is read anew.
if {$mode eq "routed"} {
  if {[lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1] ne "/"} {
    fail "$spef_file divides names by other than /"
  }
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $spef_file
} else {
  read_sdc $sdc_file
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# ============================================================================
# Trees of repair cells
# ============================================================================

proc is_repair_cell {inst} {
  expr {[regexp {^(rebuffer|load|split|wire|max_)} [$inst getName]]
        && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no signal [expr {$output ? "output" : "input"}]"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc root_net {tree} {
  set root [dict get $tree root]
  if {[dict get $tree root_is_port]} {
    return [[$::block findBTerm $root] getNet]
  }
  return [[$::block findITerm $root] getNet]
}

set repair_names {}
foreach inst [$block getInsts] {
  if {[is_repair_cell $inst]} {
    lappend repair_names [$inst getName]
  }
}
if {![llength $repair_names]} {
  fail "no repair cell in $db_file"
}

# ---------------------------------------------------------------- trees
# A tree is rooted at the pin that drives its first repair cell, an
# instance output or an input port, and takes in every repair cell that its
# nets reach.
set trees {}
set covered 0
foreach name $repair_names {
  set root_net [[signal_iterm [$block findInst $name] 0] getNet]
  set driver [driver_iterm $root_net]
  if {($driver ne "NULL" && [is_repair_cell [$driver getInst]]) || [dict exists $trees [$root_net getName]]} {
    continue
  }
  if {$driver ne "NULL"} {
    set root [$driver getName /]
    set root_is_port 0
  } else {
    set root ""
    foreach bterm [$root_net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root eq ""} {
      fail "net [$root_net getName] before $name has no driver"
    }
    set root_is_port 1
  }
  set nets [list $root_net]
  set cells {}
  for {set at 0} {$at < [llength $nets]} {incr at} {
    foreach iterm [[lindex $nets $at] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repair_cell $load]} {
        lappend cells [$load getName]
        lappend nets [[signal_iterm $load 1] getNet]
      }
    }
  }
  incr covered [llength $cells]
  set inverters 0
  foreach cell $cells {
    incr inverters [is_inverter [$block findInst $cell]]
  }
  dict set trees [$root_net getName] [dict create name tree[expr {[dict size $trees] + 1}] root $root \
    root_is_port $root_is_port nets [lmap net $nets { $net getName }] cells $cells inverters $inverters]
}
if {$covered != [llength $repair_names]} {
  fail "[dict size $trees] trees hold $covered repair cells of [llength $repair_names]"
}
puts "repair_buffer_need: [llength $repair_names] repair cells in [dict size $trees] trees"

# ---------------------------------------------------------------- polarity
# Each load pin of a tree with the parity of the inverters between it and
# the root
proc tree_loads {tree} {
  set cells [dict get $tree cells]
  set pending [list [list [root_net $tree] 0]]
  set loads {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[$inst getName] in $cells} {
        lappend pending [list [[signal_iterm $inst 1] getNet] [expr {$parity ^ [is_inverter $inst]}]]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list iterm [$iterm getName /] $parity]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list bterm [$bterm getName] $parity]
      }
    }
  }
  return $loads
}

# Inverted loads go to the input net of an inverting root, else to the
# output of a logic inverter on the root net, else to one inverter of the
# tree, which then stays for the polarity alone.
proc odd_target {tree} {
  set cells [dict get $tree cells]
  set root_net [root_net $tree]
  if {![dict get $tree root_is_port]} {
    set root_inst [[$::block findITerm [dict get $tree root]] getInst]
    if {[is_inverter $root_inst]} {
      return [list upstream [[signal_iterm $root_inst 0] getNet] ""]
    }
  }
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_inverter $inst] && [$inst getName] ni $cells} {
      return [list sibling [[signal_iterm $inst 1] getNet] ""]
    }
  }
  foreach cell $cells {
    set inst [$::block findInst $cell]
    if {[is_inverter $inst]} {
      return [list kept [[signal_iterm $inst 1] getNet] $cell]
    }
  }
  fail "tree [dict get $tree name] has inverted loads and no inverter"
}

proc move_pin {kind name net} {
  if {$kind eq "iterm"} {
    set pin [$::block findITerm $name]
  } else {
    set pin [$::block findBTerm $name]
  }
  if {[$pin getNet] ne $net} {
    $pin disconnect
    $pin connect $net
  }
}

# ---------------------------------------------------------------- removal
# Every load is tied to the root net or, if inverted, to the net that
# odd_target names, and the tree's cells and inner nets are deleted.
# Returns the nets that have gained pins.
proc take_out {tree} {
  set cells [dict get $tree cells]
  set root_net [root_net $tree]
  set loads [tree_loads $tree]
  set changed [list [$root_net getName]]
  set keep ""
  if {[llength [lsearch -all -index 2 $loads 1]]} {
    lassign [odd_target $tree] how target keep
    lappend changed [$target getName]
  }
  foreach load $loads {
    lassign $load kind name parity
    move_pin $kind $name [expr {$parity ? $target : $root_net}]
  }
  if {$keep ne ""} {
    move_pin iterm [[signal_iterm [$::block findInst $keep] 0] getName /] $root_net
  }
  foreach cell $cells {
    if {$cell ne $keep} {
      odb::dbInst_destroy [$::block findInst $cell]
    }
  }
  foreach name [dict get $tree nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || $name in $changed} {
      continue
    }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      fail "net $name of [dict get $tree name] still has pins after removal"
    }
    odb::dbNet_destroy $net
  }
  return $changed
}

proc fanout_of {names} {
  lmap name $names {
    set net [$::block findNet $name]
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
  }
}

proc driver_pin {name} {
  set net [$::block findNet $name]
  set driver [driver_iterm $net]
  if {$driver ne "NULL"} {
    return [get_pins [$driver getName /]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [sta::get_port_pin_error port [get_ports [$bterm getName]]]
    }
  }
  fail "net $name has no driver"
}

# A root whose loads all went to the inverted net keeps no load, and a net
# held constant by case analysis is not estimated. Both keep what they had.
proc patch_nets {names} {
  set kept {}
  foreach name [lsort -unique $names] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [lindex [fanout_of [list $name]] 0] == 0
        || [sta::pin_sim_logic_value [driver_pin $name]] in {0 1}} {
      continue
    }
    lappend kept $name
  }
  return $kept
}

# How each tree comes apart and which nets it touches, on the netlist as read
dict for {key tree} $trees {
  set how none
  set keep ""
  set touched [dict get $tree nets]
  if {[llength [lsearch -all -index 2 [tree_loads $tree] 1]]} {
    lassign [odd_target $tree] how target keep
    lappend touched [$target getName]
  }
  dict set trees $key how $how
  dict set trees $key keep $keep
  dict set trees $key touched $touched
}

# ============================================================================
# Parasitics of the changed nets
# ============================================================================

# The changed nets of every trial get placement estimates, which are read
# over the parasitics of the rest. A net's estimate depends on its own pins
# alone, so trees that share no net are estimated together in one trial.
proc write_patches {jobs} {
  set job_file [open $::out_dir/patch_jobs.tsv w]
  set written 0
  foreach job $jobs {
    if {[llength [lindex $job 2]]} {
      puts $job_file [join [list [lindex $job 0] [lindex $job 1] [join [lindex $job 2]]] \t]
      incr written
    }
  }
  close $job_file
  if {$written} {
    exec python3 $::script_dir/spef_subset.py --jobs $::out_dir/patch_jobs.tsv
  }
  foreach job $jobs {
    file delete [lindex $job 0]
  }
}

# Placement estimates of the nets that taking out KEYS changes, in a patch
# named LABEL
proc estimate_patch {keys label} {
  trial_begin
  set changed {}
  foreach key $keys {
    lappend changed {*}[take_out [dict get $::trees $key]]
  }
  set nets [patch_nets $changed]
  estimate_parasitics -placement -spef_file $::out_dir/estimate_$label.spef
  trial_undo
  write_patches [list [list $::out_dir/estimate_$label.spef $::out_dir/patches/$label.spef $nets]]
}

set groups {}
dict for {key tree} $trees {
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] used members
    if {![llength [lmap net [dict get $tree touched] { if {![dict exists $used $net]} continue; set net }]]} {
      foreach net [dict get $tree touched] {
        dict set used $net 1
      }
      lset groups $index [list $used [concat $members [list $key]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    set used {}
    foreach net [dict get $tree touched] {
      dict set used $net 1
    }
    lappend groups [list $used [list $key]]
  }
}

set jobs {}
set number 0
foreach group $groups {
  set spef_group $out_dir/estimate_group[incr number].spef
  trial_begin
  foreach key [lindex $group 1] {
    set changed [take_out [dict get $trees $key]]
    dict set trees $key changed $changed
    dict set trees $key fanout [fanout_of $changed]
    set nets [patch_nets $changed]
    dict set trees $key patched [llength $nets]
    lappend jobs [list $spef_group $out_dir/patches/[dict get $trees $key name].spef $nets]
  }
  estimate_parasitics -placement -spef_file $spef_group
  trial_undo
}
write_patches $jobs
puts "repair_buffer_need: patches of [dict size $trees] trees from [llength $groups] estimates"

# ============================================================================
# Measures
# ============================================================================

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc setup_slack {} {
  ps [sta::worst_slack_cmd max]
}

proc limit_counts {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

proc repair_cells_left {} {
  llength [lmap name $::repair_names { if {[$::block findInst $name] eq "NULL"} continue; set name }]
}

# Worst setup slack through the drivers of NAMES
proc driver_slack {names} {
  set worst inf
  foreach name $names {
    set slack [get_property [driver_pin $name] slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set worst [expr {$worst eq "inf" ? $slack : min($worst, $slack)}]
    }
  }
  if {$worst eq "inf"} {
    return inf
  }
  format %.2f $worst
}

# ---------------------------------------------------------------- baseline
set base_setup [setup_slack]
set base_hold [ps [sta::worst_slack_cmd min]]
set base_limits [limit_counts]
lassign $base_limits base_slew base_cap base_fanout
puts "repair_buffer_need: baseline setup $base_setup ps, hold $base_hold ps,\
 slew capacitance fanout violations $base_limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $out_dir/base_limits.rpt
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/base_setup_ends.rpt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 2 > $out_dir/base_setup_path.rpt

proc check_restored {label} {
  set again [setup_slack]
  if {abs($again - $::base_setup) > 0.01} {
    fail "after $label the setup slack is $again ps, not $::base_setup ps"
  }
}

# ---------------------------------------------------------------- joint trials
set joint [open $out_dir/joint.tsv w]
puts $joint [join {trial trees cells cells_left setup_slack hold_slack setup_tns slew_violations
                   capacitance_violations fanout_violations} \t]
puts $joint [join [list none 0 0 [llength $repair_names] $base_setup $base_hold \
  [ps [sta::total_negative_slack_cmd max]] {*}$base_limits] \t]

# Takes out the trees of KEYS together, with fresh estimates of the nets
# that they change, reports the state and takes them back.
proc joint_trial {keys label} {
  set cells 0
  foreach key $keys {
    incr cells [llength [dict get $::trees $key cells]]
  }
  estimate_patch $keys $label
  trial_begin
  foreach key $keys {
    take_out [dict get $::trees $key]
  }
  if {[file exists $::out_dir/patches/$label.spef]} {
    read_spef $::out_dir/patches/$label.spef
  }
  set setup [setup_slack]
  set hold [ps [sta::worst_slack_cmd min]]
  set tns [ps [sta::total_negative_slack_cmd max]]
  set limits [limit_counts]
  set left [repair_cells_left]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $::out_dir/${label}_limits.rpt
  report_checks -path_delay max -group_path_count 20 -format end > $::out_dir/${label}_setup_ends.rpt
  report_checks -path_delay max -fields {fanout capacitance slew} -digits 2 > $::out_dir/${label}_setup_path.rpt
  trial_undo
  check_restored $label
  puts $::joint [join [list $label [llength $keys] $cells $left $setup $hold $tns {*}$limits] \t]
  flush $::joint
  puts "repair_buffer_need: $label: [llength $keys] trees ($cells cells) out, $left repair cells left:\
 setup $setup ps (was $::base_setup), hold $hold ps (was $::base_hold), setup TNS $tns ps,\
 slew capacitance fanout violations $limits (were $::base_limits)"
}

# ============================================================================
# One tree at a time
# ============================================================================

set rows [open $out_dir/need.tsv w]
puts $rows [join {tree root cells inverters how kept fanout slack_before slack_after worst_setup
                  slew_violations capacitance_violations fanout_violations needed_for cell_names} \t]
set started [clock seconds]
set checked 0
dict for {key tree} $trees {
  set name [dict get $tree name]
  set changed [dict get $tree changed]
  set before [driver_slack $changed]
  trial_begin
  if {[take_out $tree] ne $changed} {
    fail "$name changed other nets in its trial than in its estimate"
  }
  if {[dict get $tree patched]} {
    read_spef $out_dir/patches/$name.spef
  }
  set after [driver_slack $changed]
  set worst [setup_slack]
  lassign [limit_counts] slew cap fanout
  set needed {}
  if {$slew > $base_slew} { lappend needed slew }
  if {$cap > $base_cap} { lappend needed capacitance }
  if {$fanout > $base_fanout} { lappend needed fanout }
  if {$after ne "inf" && $after < $slack_aim && ($before eq "inf" || $after < $before - 0.1)} {
    lappend needed setup
  }
  if {[llength $needed]} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits \
      > $out_dir/violations/$name.rpt
    report_checks -path_delay max -through [driver_pin [lindex $changed 0]] -fields {fanout capacitance slew} \
      -digits 2 >> $out_dir/violations/$name.rpt
  }
  trial_undo
  check_restored $name
  dict set trees $key needed $needed
  dict set trees $key move 0
  if {$after ne "inf" && $before ne "inf"} {
    dict set trees $key move [expr {$after - $before}]
  }
  puts $rows [join [list $name [dict get $tree root] [llength [dict get $tree cells]] [dict get $tree inverters] \
    [dict get $tree how] [expr {[dict get $tree keep] eq "" ? "-" : [dict get $tree keep]}] \
    [join [dict get $tree fanout] ,] $before $after $worst $slew $cap $fanout \
    [expr {[llength $needed] ? [join $needed ,] : "none"}] [join [dict get $tree cells]]] \t]
  incr checked
  if {$checked % 100 == 0} {
    puts "repair_buffer_need: $checked trees tried in [expr {[clock seconds] - $started}] s"
    flush stdout
  }
}
close $rows
puts "repair_buffer_need: $checked trees tried one at a time in [expr {[clock seconds] - $started}] s"

# ============================================================================
# Together
# ============================================================================

# Every tree at once, then the trees that no single trial found needed, to
# see whether their small losses add up along shared paths
proc write_trees {keys file} {
  set stream [open $file w]
  foreach key $keys {
    puts $stream [join [list [dict get $::trees $key name] [join [dict get $::trees $key cells]]] \t]
  }
  close $stream
}

joint_trial [dict keys $trees] all
set unneeded [dict keys [dict filter $trees script {key tree} { expr {![llength [dict get $tree needed]]} }]]
write_trees $unneeded $out_dir/unneeded.tsv
joint_trial $unneeded unneeded

# ---------------------------------------------------------------- one by one on top
# The unneeded trees go out one after the other, least loss first, and each
# stays out only while no limit count grows and setup meets the aim. A tree
# that touches a net of one already out gets a fresh estimate.
set order [lsort -real -decreasing -index 1 [lmap key $unneeded { list $key [dict get $trees $key move] }]]
set out_nets {}
set accepted {}
set refused 0
set aim [expr {min($slack_aim, $base_setup)}]
trial_begin
foreach item $order {
  set key [lindex $item 0]
  set tree [dict get $trees $key]
  set name [dict get $tree name]
  set patch $name
  if {[llength [lmap net [dict get $tree touched] { if {![dict exists $out_nets $net]} continue; set net }]]} {
    estimate_patch [list $key] fresh_$name
    set patch fresh_$name
  }
  trial_begin
  take_out $tree
  if {[file exists $out_dir/patches/$patch.spef]} {
    read_spef $out_dir/patches/$patch.spef
  }
  lassign [limit_counts] slew cap fanout
  if {$slew <= $base_slew && $cap <= $base_cap && $fanout <= $base_fanout && [setup_slack] >= $aim} {
    trial_keep
    lappend accepted $key
    foreach net [dict get $tree touched] {
      dict set out_nets $net 1
    }
  } else {
    trial_undo
    incr refused
  }
}
set removed_cells 0
foreach key $accepted {
  incr removed_cells [llength [dict get $trees $key cells]]
}
set setup [setup_slack]
set limits [limit_counts]
trial_undo
check_restored "the trees taken out one by one"
write_trees $accepted $out_dir/removable.tsv
puts "repair_buffer_need: one by one: [llength $accepted] trees ($removed_cells cells) out, $refused refused:\
 setup $setup ps, slew capacitance fanout violations $limits"

# The set that stayed out is timed once more with fresh estimates of all
# the nets that it changes.
joint_trial $accepted removable
close $joint
puts "repair_buffer_need: done, $checked trees in $out_dir/need.tsv"
