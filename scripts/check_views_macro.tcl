# Read-back of the abstract as a macro in a small test top
#   VIEWS=build/flow/views PORTS=ports.tsv DIE="201.69 134.46" WORK=dir openroad -exit scripts/check_views_macro.tcl

set supply_layers {M8 M9}

set verdict MACRO
source [file join [file dirname [info script]] check_views_common.tcl]

require_env {VIEWS PORTS DIE WORK TOP TECH_LEF SIGNAL_LAYERS}
set views $::env(VIEWS)
set top $::env(TOP)
set work $::env(WORK)
lassign $::env(DIE) die_width die_height

# Ports of the RTL with their side and timing
set ports [read_ports]

# Abstract
read_lef $::env(TECH_LEF)
set problems [problems_of {
  read_lef $views/$top.lef
}]
report [expr {[llength $problems] == 0}] "lef read" "$views/$top.lef[first_few $problems]"

set db [ord::get_db]
set tech [ord::get_db_tech]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  report 0 "lef read" "$views/$top.lef has no macro $top"
  finish
}
set dbu [$tech getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
report [expr {[$master getType] eq "BLOCK"}] "lef class" "[$master getType]"
report [expr {abs($width - $die_width) < 1e-3 && abs($height - $die_height) < 1e-3}] "lef size" \
  [format "%.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]

# Pins: the RTL's ports with their directions, each on its side on a
# signal layer that runs across that edge
set signal_range [split $::env(SIGNAL_LAYERS) -]
set low_level [[$tech findLayer [lindex $signal_range 0]] getRoutingLevel]
set top_level [[$tech findLayer [lindex $signal_range 1]] getRoutingLevel]
set lef_ports [dict create]
set wrong_direction {}
set wrong_side {}
set wrong_layer {}
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies $name $mterm
    continue
  }
  dict set lef_ports $name 1
  if {![dict exists $ports $name]} continue
  set expected [dict get $ports $name]
  if {[string tolower [$mterm getIoType]] ne [dict get $expected direction]} {
    lappend wrong_direction "$name [$mterm getIoType]"
  }
  set sides {}
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend layers [$layer getName]
      set side {}
      if {[$box xMin] <= 0} { lappend side west }
      if {[$box xMax] >= [$master getWidth]} { lappend side east }
      if {[$box yMin] <= 0} { lappend side south }
      if {[$box yMax] >= [$master getHeight]} { lappend side north }
      lappend sides [join $side +]
      set across [expr {[dict get $expected side] in {west east} ? "HORIZONTAL" : "VERTICAL"}]
      set level [$layer getRoutingLevel]
      if {$level < $low_level || $level > $top_level || [$layer getDirection] ne $across} {
        lappend wrong_layer "$name [$layer getName]"
      }
    }
  }
  set sides [lsort -unique $sides]
  if {$sides ne [list [dict get $expected side]]} {
    lappend wrong_side "$name on [expr {$sides eq {} ? "no edge" : [join $sides /]}], expected [dict get $expected side]"
  }
}
set missing [absent $ports $lef_ports]
set extra [absent $lef_ports $ports]
report [expr {[llength $missing] == 0 && [llength $extra] == 0}] "lef ports" \
  "[dict size $lef_ports] signal pins, [dict size $ports] RTL port bits, [llength $missing] missing[first_few $missing],\
  [llength $extra] not in the RTL[first_few $extra]"
report [expr {[llength $wrong_direction] == 0}] "lef directions" "[llength $wrong_direction] differ from the RTL[first_few $wrong_direction]"
report [expr {[llength $wrong_side] == 0}] "lef sides" "[llength $wrong_side] pins off their side[first_few $wrong_side]"
report [expr {[llength $wrong_layer] == 0}] "lef layers" \
  "[llength $wrong_layer] pins off the signal layers [join $signal_range { to }] across their edge[first_few $wrong_layer]"

# Supplies on the top layers, clear of obstructions there
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [[dict get $supplies $name] getSigType] ne $type} {
    report 0 "lef supplies" "no $type pin $name"
    continue
  }
  set layers [dict create]
  set covered 0
  foreach mpin [[dict get $supplies $name] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict incr layers $layer
      if {[dict exists $obstructions $layer]} {
        incr covered
      }
    }
  }
  set lacking {}
  foreach layer $supply_layers {
    if {![dict exists $layers $layer]} {
      lappend lacking $layer
    }
  }
  set shapes {}
  dict for {layer count} $layers {
    lappend shapes "$count on $layer"
  }
  report [expr {[llength $lacking] == 0 && $covered == 0}] "lef supplies" \
    "$name shapes [join $shapes {, }], missing on [expr {$lacking eq {} ? "none" : $lacking}], $covered under an obstruction"
}

# Obstructions over the whole block on every signal layer
set open_layers {}
for {set level 1} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set whole 0
  if {[dict exists $obstructions [$layer getName]]} {
    foreach box [dict get $obstructions [$layer getName]] {
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        set whole 1
      }
    }
  }
  if {!$whole} {
    lappend open_layers [$layer getName]
  }
}
report [expr {[llength $open_layers] == 0}] "lef obstructions" \
  "[llength $open_layers] routing layers up to [[$tech findRoutingLayer $top_level] getName] not blocked over the block[first_few $open_layers]"

# Test top: the block as a macro, every port brought out under its own name
set netlist $work/views_top.v
write_test_top $ports $netlist
# The abstract is linked without the timing models, which the model
# sessions read
suppress_message ORD 2011
utl::redirectStringBegin
set failed [catch {
  read_verilog $netlist
  link_design views_top
} message]
set output [utl::redirectStringEnd]
set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $output]
if {$failed} {
  lappend problems $message
}
report [expr {[llength $problems] == 0}] "test top link" "views_top with $top as u_block[first_few $problems]"
if {$failed} {
  finish
}

# Placed inside a die of its own, supplies joined to the top's nets
set block [ord::get_db_block]
set margin [expr {10 * $dbu}]
set die [odb::Rect]
$die init 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea $die
set instance [$block findInst u_block]
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set joined {}
foreach name {VDD VSS} {
  set iterm [$instance findITerm $name]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name} {
    lappend joined $name
  }
}
report [expr {[llength $joined] == 2}] "test top supplies" "u_block joined to [expr {$joined eq {} ? "no supply" : $joined}]"

finish
