# Hand-off views of the routed block, one session for each mode
source flow/common.tcl

set top $::env(TOP)
set session $::env(VIEW_SESSION)
set views $flow_dir/views
set work $views/readback
file mkdir $views $work
# Scratch files of the constraint checks stay with the views
set report_dir $work

# The constraint sessions time at SS, where sign-off judges setup
if {$session ni {func shift}} {
  utl::error FLW 80 "VIEW_SESSION must be func or shift, not $session"
}
suppress_message STA 1212
suppress_message STA 1140
define_corners ss
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
read_db $flow_dir/final.odb
set block [ord::get_db_block]

# Parasitics go in ahead of the constraints, so that the port budgets count
# from the extracted clock arrival
set ::clock_tree_built 1
read_spef $flow_dir/final.spef

# Constraints of the mode as the timer resolved them on this netlist, and
# the block's worst slacks under them, for the read-back
proc write_mode {mode sdc} {
  read_constraints $sdc
  write_sdc -no_timestamp $::views/${::top}_$mode.sdc
  set figures [open $::work/${::top}_$mode.timing.tsv w]
  puts $figures "check\tslack_ps"
  puts $figures [format "setup\t%.3f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $figures [format "hold\t%.3f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  close $figures
}

if {$session eq "shift"} {
  write_mode shift $::env(SDC_SHIFT)
  exit
}
write_mode func $::env(SDC_FUNC)

# Netlists, with and without the taps and fill
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_physical.v

file copy -force $flow_dir/final.spef $views/$top.spef

# Abstract
# The grid's pins are the M9 straps and stubs of the M8 straps at the
# edges. The whole M8 straps join them, because the abstract blocks no
# layer above the signal layers (below) and must show all metal there.
set tech [ord::get_db_tech]
set top_signal_level [[$tech findLayer [lindex [split $::env(SIGNAL_LAYERS) -] 1]] getRoutingLevel]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 82 "the block has no $name port"
  }
  set pin_layers {}
  set pin_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
      lappend pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added 0
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      set layer [$box getTechLayer]
      set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getRoutingLevel] <= $top_signal_level || $shape in $pin_shapes} continue
      odb::dbBox_create $bpin $layer {*}[lrange $shape 1 end]
      incr added
    }
  }
  if {$added == 0} {
    odb::dbBPin_destroy $bpin
  } else {
    $bpin setPlacementStatus FIRM
  }
  utl::info FLW 83 "$name: $added straps added as pins to those on [lsort -unique $pin_layers]"
}

# Every layer that holds metal is blocked over the whole block. Above the
# signal layers the only metal is the supply straps, all of them pins now,
# so those layers get no obstruction and the pins stay open to the chip's
# grid.
set full_lef $work/${top}_bloated.lef
write_abstract_lef -bloat_occupied_layers $full_lef
set source [open $full_lef]
set lines [split [read $source] \n]
close $source
set abstract [open $views/$top.lef w]
set in_obstruction 0
set skip 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skip 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer [$tech findLayer $name]
    set skip [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal_level}]
    incr dropped $skip
  }
  if {$in_obstruction && $skip} continue
  puts $abstract $line
}
close $abstract
if {$dropped == 0} {
  utl::error FLW 84 "the abstract has no obstruction above the signal layers to leave out"
}
