# Read-back of the abstract and the three Liberty models as a macro in a small test top
#   VIEWS=build/flow/views PORTS=ports.tsv DIE="201.69 134.46" WORK=dir openroad -exit scripts/check_views_macro.tcl

# Targets
set supply_layers {M8 M9}
# Clock-to-output of the model in the test top against the block's own timing
set arrival_tolerance_pct 5.0
set arrival_tolerance_ps 10.0
# The block's SDC loads every output with 4 fF, and the test top does the same
set output_load 4

set verdict MACRO
source [file join [file dirname [info script]] check_views_common.tcl]

require_env {VIEWS PORTS DIE WORK TOP TECH_LEF SIGNAL_LAYERS}
set views $::env(VIEWS)
set top $::env(TOP)
set work $::env(WORK)
lassign $::env(DIE) die_width die_height
set corners {ss tt ff}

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

# Liberty, one corner each
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  set file $views/${top}_$corner.lib
  utl::redirectStringBegin
  set failed [catch {read_liberty -corner $corner $file} message]
  set output [utl::redirectStringEnd]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $output]
  if {$failed} {
    lappend problems $message
  }
  set cells [get_lib_cells -quiet ${top}_$corner/$top]
  if {[llength $cells] != 1} {
    lappend problems "no cell $top in library ${top}_$corner"
  }
  report [expr {[llength $problems] == 0}] "liberty $corner read" "$file[first_few $problems]"
  if {$failed || [llength $cells] != 1} {
    finish
  }

  set lib_ports [dict create]
  set wrong_direction {}
  foreach pin [get_lib_pins -of_objects $cells] {
    if {[$pin is_bus] || [$pin is_bundle]} continue
    set name [get_name $pin]
    dict set lib_ports $name 1
    if {[dict exists $ports $name] && [get_property $pin direction] ne [dict get $ports $name direction]} {
      lappend wrong_direction "$name [get_property $pin direction]"
    }
  }
  set missing [absent $ports $lib_ports]
  set extra [absent $lib_ports $ports]
  report [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $wrong_direction] == 0}] "liberty $corner ports" \
    "[dict size $lib_ports] pins, [llength $missing] RTL port bits missing[first_few $missing],\
    [llength $extra] not in the RTL[first_few $extra], [llength $wrong_direction] directions differ[first_few $wrong_direction]"
}

# Test top: the block as a macro, every port brought out under its own name
set bus_directions [dict create]
set bus_indices [dict create]
dict for {name port} $ports {
  set bus [dict get $port bus]
  dict set bus_directions $bus [dict get $port direction]
  if {[dict get $port index] ne "-"} {
    dict lappend bus_indices $bus [dict get $port index]
  }
}
set declarations {}
set connections {}
dict for {bus direction} $bus_directions {
  set range ""
  if {[dict exists $bus_indices $bus]} {
    set indices [dict get $bus_indices $bus]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  $direction $range$bus"
  lappend connections "    .$bus\($bus\)"
}
set netlist $work/views_top.v
set channel [open $netlist w]
puts $channel "// Generated by scripts/check_views_macro.tcl"
puts $channel "module views_top (\n[join $declarations ",\n"]\n);\n"
puts $channel "  $top u_block (\n[join $connections ",\n"]\n  );\n\nendmodule"
close $channel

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

# Each port against the clock that the model relates it to. Every input and
# output is given a budget on both clocks, and the clocks are asynchronous,
# so the check at the end of a path from an input is the model's own.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name pclk -period 1000 [get_ports pclk]
set_clock_groups -asynchronous -group core_clk -group pclk
# The model's clock-to-output includes the block's own clock insertion,
# which the timer takes out again when the clocks are ideal
set_propagated_clock [all_clocks]
set data_inputs {}
dict for {name port} $ports {
  if {[dict get $port direction] eq "input" && [dict get $port timing] ne "clock"} {
    lappend data_inputs [get_ports $name]
  }
}
set_input_delay 0 -clock core_clk $data_inputs
set_input_delay 0 -clock pclk -add_delay $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_output_delay 0 -clock pclk -add_delay [all_outputs]
set_load $output_load [all_outputs]

proc capture_clocks {port path_delay corner} {
  set clocks {}
  foreach end [find_timing_paths -from [get_ports $port] -path_delay $path_delay -scenes $corner \
      -group_path_count 10 -endpoint_path_count 10] {
    if {![$end is_check] || [$end target_clk] eq "NULL"} continue
    lappend clocks [get_name [$end target_clk]]
  }
  return [lsort -unique $clocks]
}

foreach corner $corners {
  set wrong {}
  dict for {name port} $ports {
    if {[dict get $port direction] ne "input"} continue
    set timing [dict get $port timing]
    set setup [capture_clocks $name max $corner]
    set hold [capture_clocks $name min $corner]
    switch $timing {
      core_clk - pclk {
        set good [expr {$setup eq $timing && $hold eq $timing}]
      }
      scan {
        set good [expr {[llength $setup] == 1 && $setup in {core_clk pclk} && $hold eq $setup}]
      }
      reset {
        set good [expr {$setup eq [dict get {core_rst_n core_clk presetn pclk} $name]}]
      }
      default {
        set good [expr {$setup eq {} && $hold eq {}}]
      }
    }
    if {!$good} {
      lappend wrong "$name ($timing): setup on [expr {$setup eq {} ? "none" : $setup}], hold on [expr {$hold eq {} ? "none" : $hold}]"
    }
  }
  report [expr {[llength $wrong] == 0}] "liberty $corner inputs" "[llength $wrong] inputs checked against the wrong clock or none[first_few $wrong]"

  # Clock-to-output at every output, against the routed block's own figure
  set file $views/readback/${top}_$corner.outputs.tsv
  if {![file exists $file]} {
    report 0 "liberty $corner outputs" "no block figures $file"
    continue
  }
  set expected [dict create]
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port clock arrival
    dict set expected $port $clock $arrival
  }
  close $channel
  set wrong {}
  set worst 0.0
  set compared 0
  dict for {name port} $ports {
    if {[dict get $port direction] ne "output"} continue
    set timing [dict get $port timing]
    set clocks [expr {[dict exists $expected $name] ? [dict keys [dict get $expected $name]] : {}}]
    if {$clocks ne [list $timing]} {
      lappend wrong "$name timed on [expr {$clocks eq {} ? "no clock" : $clocks}] in the block, expected $timing"
      continue
    }
    set ends [find_timing_paths -from [get_clocks $timing] -to [get_ports $name] -path_delay max -scenes $corner]
    if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
      lappend wrong "$name has no arc from $timing"
      continue
    }
    set model [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
    set block_figure [dict get $expected $name $timing]
    set difference [expr {$model - $block_figure}]
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    if {abs($difference) > max($::arrival_tolerance_ps, $::arrival_tolerance_pct / 100.0 * $block_figure)} {
      lappend wrong [format "%s %.1f ps, block %.1f ps" $name $model $block_figure]
    }
  }
  report [expr {[llength $wrong] == 0 && $compared > 0}] "liberty $corner outputs" \
    [format "%d clock-to-output arcs within %.0f ps or %.0f%% of the routed block, largest difference %+.1f ps, %d off%s" \
      $compared $::arrival_tolerance_ps $::arrival_tolerance_pct $worst [llength $wrong] [first_few $wrong]]
}

finish
