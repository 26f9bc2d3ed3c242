# ============================================================================
# design_counts.tcl
# Cell counts, SLVT share and utilization of a checkpoint
# ============================================================================

set checkpoint $::env(FLOW_CHECKPOINT)
set stage      $::env(FLOW_STAGE)
set slvt_limit $::env(FLOW_SLVT_MAX_PCT)
set out_file   $::env(FLOW_OUT)
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
  puts "counts: $::stage FAILED $message"
  exit 1
}

if {![file isfile $checkpoint]} {
  fail "no checkpoint at $checkpoint"
}
if {![string is double -strict $slvt_limit]} {
  fail "SLVT bar '$slvt_limit' is not a number"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $checkpoint
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Counts
# ============================================================================

# Fillers and decaps only fill gaps at the end, so they count as instances
# but not in the SLVT share or the utilization. Well taps count in both.
set count(instances) 0
set count(macros)    0
set count(cells)     0
set count(fill)      0
set count(logic)     0
set count(registers) 0
set count(slvt)      0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count(instances)
  if {[$master isBlock]} {
    incr count(macros)
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr count(cells)
  if {[regexp {^(FILLER|DECAP)} $name]} {
    incr count(fill)
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^TAPCELL} $name]} {
    incr count(logic)
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr count(registers)
  }
  if {[regexp {_SL$} $name]} {
    incr count(slvt)
  }
}
if {$count(instances) == 0 || $count(logic) == 0} {
  fail "$checkpoint holds no standard cells"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail "$checkpoint has no core area"
}
set counted [expr {$count(instances) - $count(fill)}]
set slvt_pct    [expr {100.0 * $count(slvt) / $counted}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ============================================================================
# Report
# ============================================================================

set rows [list \
  instances   $count(instances) \
  macros      $count(macros) \
  cells       $count(cells) \
  fill        $count(fill) \
  logic_cells $count(logic) \
  registers   $count(registers) \
  slvt_cells  $count(slvt) \
  slvt_pct    [format %.2f $slvt_pct] \
  cell_um2    [format %.1f $cell_area] \
  macro_um2   [format %.1f $macro_area] \
  core_um2    [format %.1f $core_area] \
  utilization_pct [format %.2f $utilization]]
set out [open $out_file w]
foreach {name value} $rows {
  puts $out "$name\t$value"
}
close $out

puts [format "counts: %-8s %7d instances %3d macros %7d cells %6d fill %6d logic %5d registers" \
  $stage $count(instances) $count(macros) $count(cells) $count(fill) $count(logic) $count(registers)]
puts [format "counts: %-8s SLVT %5.2f%% (%d of %d), utilization %5.2f%% of %.0f um2" \
  $stage $slvt_pct $count(slvt) $counted $utilization $core_area]
if {$slvt_pct > $slvt_limit} {
  puts [format "counts: %-8s FAIL SLVT share %.2f%% is over %s%%" $stage $slvt_pct $slvt_limit]
  exit 1
}
puts [format "counts: %-8s PASS SLVT share %.2f%% within %s%%" $stage $slvt_pct $slvt_limit]
