# Release 1.2's places of the named cells (PLACE_START, written by
# scripts/place_start.tcl) set on the current block as a placement start.
# A cell that is not in this netlist is counted and left; a cell whose
# master differs, or a file that starts fewer than 10,000 cells, stops.
proc place_start {path} {
  set block [ord::get_db_block]
  set file [open $path]
  set started 0
  set absent 0
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    lassign [split $line \t] name master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr absent
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      utl::error FLW 180 "$path: $name is a [[$inst getMaster] getName] here, a $master there"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr started
  }
  close $file
  set free 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} { incr free }
  }
  utl::info FLW 181 "$path: $started cells start at release 1.2's places, $absent of its cells are not in this netlist, $free cells to place"
  if {$started < 10000} {
    utl::error FLW 182 "$path starts only $started cells"
  }
}
