# ============================================================================
# eco_frozen.tcl
# Places of the released cells across the ECO stages
# ============================================================================

# One line a released cell: name, master, x, y, orientation. Fill is left
# out, since the ECO removes and restores it.
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc write_places {block file} {
  set out [open $file w]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  close $out
}

# Every released cell must stand where release 1.1 put it, with its
# orientation. Cells that the patch removed are listed in removed_file.
# Returns the number of differences and prints the first of them.
proc check_places {block file removed_file stage} {
  set removed {}
  if {$removed_file ne "" && [file exists $removed_file]} {
    set in [open $removed_file r]
    while {[gets $in line] >= 0} {
      if {[regexp {^removed\s+(\S+)} $line -> name]} {
        dict set removed $name 1
      }
    }
    close $in
  }
  set differences 0
  set resized 0
  set in [open $file r]
  while {[gets $in line] >= 0} {
    lassign $line name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {![dict exists $removed $name]} {
        incr differences
        if {$differences <= 10} {
          puts "$stage: released cell $name is missing"
        }
      }
      continue
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      incr differences
      if {$differences <= 10} {
        puts "$stage: released cell $name moved from $x $y $orient to $now_x $now_y [$inst getOrient]"
      }
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }
  close $in
  puts "$stage: $differences released cells moved or missing, $resized resized"
  return $differences
}
