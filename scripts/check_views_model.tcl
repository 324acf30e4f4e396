# Read-back of one corner and mode's timing models: read with no warning,
# then as the engine's cell in a test top under the block's port budgets,
# slack at every port against the routed block's own
#   VIEWS=build/flow/views PORTS=ports.tsv DIE="201.69 134.46" CORNER=ss MODE=func WORK=dir openroad -exit scripts/check_views_model.tcl

# A port's slack through the models may differ from the block's by this
# much, or by this share of the path that the models stand for
set tolerance_ps 2.0
set tolerance_pct 1.0

set verdict MODEL
source [file join [file dirname [info script]] check_views_common.tcl]

require_env {VIEWS PORTS DIE CORNER MODE WORK TOP TECH_LEF CELL_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS}
set views $::env(VIEWS)
set top $::env(TOP)
set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(WORK)
set name ${corner}_$mode
lassign $::env(DIE) die_width die_height
set ports [read_ports]
file mkdir $work

# Models
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $views/$top.lef
suppress_message STA 1212
define_corners $corner
# The kit's cells of the corner drive the top's inputs
set kit_libs [dict get [dict create ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)] $corner]
foreach lib $kit_libs {
  read_liberty -corner $corner $lib
}
set texts [dict create]
foreach side {late early} analysis {max min} {
  set file $views/${top}_${name}_$side.lib
  if {![file exists $file]} {
    report 0 "model $name $side read" "no $file"
    finish
  }
  set problems [problems_of {
    read_liberty -corner $corner -$analysis $file
  }]
  set cells [get_lib_cells -quiet ${top}_${name}_$side/$top]
  if {[llength $cells] != 1} {
    lappend problems "no cell $top in library ${top}_${name}_$side"
  }
  report [expr {[llength $problems] == 0}] "model $name $side read" "$file[first_few $problems]"
  if {[llength $cells] != 1} {
    finish
  }
  set channel [open $file]
  dict set texts $side [read $channel]
  close $channel

  # Pins, area and supplies against the RTL and the abstract
  set lib_ports [dict create]
  set wrong_direction {}
  foreach pin [get_lib_pins -of_objects $cells] {
    if {[$pin is_bus] || [$pin is_bundle]} continue
    set pin_name [get_name $pin]
    dict set lib_ports $pin_name 1
    if {[dict exists $ports $pin_name] && [get_property $pin direction] ne [dict get $ports $pin_name direction]} {
      lappend wrong_direction "$pin_name [get_property $pin direction]"
    }
  }
  set missing [absent $ports $lib_ports]
  set extra [absent $lib_ports $ports]
  report [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $wrong_direction] == 0}] "model $name $side ports" \
    "[dict size $lib_ports] pins, [llength $missing] RTL port bits missing[first_few $missing],\
    [llength $extra] not in the RTL[first_few $extra], [llength $wrong_direction] directions differ[first_few $wrong_direction]"
  set text [dict get $texts $side]
  set area [expr {[regexp -line {^\s*area\s*:\s*([0-9.]+)\s*;} $text -> value] ? $value : -1}]
  report [expr {abs($area - $die_width * $die_height) < 0.01}] "model $name $side area" \
    [format "%.2f um², abstract %.3f x %.3f um" $area $die_width $die_height]
  set supplies [regexp -all {pg_pin \(VDD\) \{\s*voltage_name : VDD;\s*pg_type : primary_power;} $text]
  incr supplies [regexp -all {pg_pin \(VSS\) \{\s*voltage_name : VSS;\s*pg_type : primary_ground;} $text]
  report [expr {$supplies == 2}] "model $name $side supplies" "$supplies of VDD and VSS as supply pins"
}

# Arcs: the same in both libraries, each port tied to one clock at most,
# and nothing between the clocks
proc arcs {text} {
  set found {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin \((\S+)\) \{} $line -> pin]} continue
    if {[regexp {^\s*related_pin : "(\S+)";} $line -> related]} continue
    if {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      if {$type in {min_clock_tree_path max_clock_tree_path}} {
        set related -
      }
      lappend found [list $pin $related $type]
    }
  }
  return [lsort $found]
}
set late_arcs [arcs [dict get $texts late]]
set early_arcs [arcs [dict get $texts early]]
set clock_pins {}
foreach arc $late_arcs {
  if {[lindex $arc 1] eq "-"} {
    lappend clock_pins [lindex $arc 0]
  }
}
set clock_pins [lsort -unique $clock_pins]
set related_clocks [dict create]
set crossing {}
foreach arc $late_arcs {
  lassign $arc pin related type
  if {$type eq "combinational" || $related eq "-"} continue
  dict set related_clocks $pin $related 1
  if {$pin in $clock_pins} {
    lappend crossing "$related to $pin"
  }
}
# presetn is synchronized on pclk for the APB interface and on core_clk for
# the weight row staging, so it has a check against each clock
set two_clock_resets {presetn}
set shared {}
dict for {pin clocks} $related_clocks {
  if {[dict size $clocks] > 1 && $pin ni $two_clock_resets} {
    lappend shared "$pin on [join [dict keys $clocks] { and }]"
  }
}
report [expr {$late_arcs eq $early_arcs}] "model $name arcs" \
  "[llength $late_arcs] timing groups in the late library, [llength $early_arcs] in the early one"
report [expr {[llength $shared] == 0 && [llength $crossing] == 0}] "model $name clocks" \
  "clock pins [join $clock_pins {, }]; [llength $shared] pins on two clocks[first_few $shared], [llength $crossing] arcs between clocks[first_few $crossing]"

# Test top: the engine as a cell, every port brought out under its own name
set netlist $work/model_top_$name.v
write_test_top $ports $netlist
set problems [problems_of {
  read_verilog $netlist
  link_design views_top
}]
report [expr {[llength $problems] == 0}] "model $name top link" "views_top with $top as u_block[first_few $problems]"

# The block's port constraints. The models carry the block's own derate,
# so the engine's cell takes none of the top's.
set sdc $views/readback/${top}_${name}_top.sdc
if {![file exists $sdc]} {
  report 0 "model $name constraints" "no $sdc"
  finish
}
set problems [problems_of {
  read_sdc $sdc
  set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
}]
report [expr {[llength $problems] == 0}] "model $name constraints" "$sdc[first_few $problems]"

# Slack at every port, setup and hold, against the routed block's
# Worst slack of the paths from or to a port, those that pass through the
# block from input to output apart
proc model_slack {port check through} {
  set ends_of [expr {[dict get $::ports $port direction] eq "output" ? "-to" : "-from"}]
  set worst -
  foreach end [find_timing_paths $ends_of [get_ports $port] -path_delay [dict get {setup max hold min} $check] \
      -group_path_count 16 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    set start [[[$end path] start_path] pin]
    if {([$start is_top_level_port] && [[$end pin] is_top_level_port]) != $through} continue
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set file $views/readback/${top}_$name.ports.tsv
if {![file exists $file]} {
  report 0 "model $name slack" "no block figures $file"
  finish
}
set channel [open $file]
gets $channel
set rows {}
while {[gets $channel line] >= 0} {
  lappend rows [split $line \t]
}
close $channel
set compared 0
set worst 0.0
set worst_at ""
set wrong {}
set model_slacks [dict create]
foreach row $rows {
  lassign $row port check through block_slack path
  set model_slack [model_slack $port $check $through]
  dict set model_slacks $port $check $through $model_slack
  if {$block_slack eq "-" || $model_slack eq "-"} {
    if {$block_slack ne $model_slack} {
      lappend wrong "$port $check[expr {$through ? " through" : ""}] [expr {$block_slack eq "-" ? "unconstrained in the block" : "unconstrained through the models"}]"
    }
    continue
  }
  set difference [expr {$model_slack - $block_slack}]
  incr compared
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_at "$port $check[expr {$through ? " through" : ""}]"
  }
  if {abs($difference) > max($tolerance_ps, $tolerance_pct / 100.0 * abs($path))} {
    lappend wrong [format "%s %s%s %.1f ps, block %.1f ps" $port $check [expr {$through ? " through" : ""}] $model_slack $block_slack]
  }
}
report [expr {$compared > 0 && [llength $wrong] == 0}] "model $name slack" \
  [format "%d port figures within %.0f ps or %.0f%% of the path, largest difference %+.2f ps (%s), %d off%s" \
    $compared $tolerance_ps $tolerance_pct $worst $worst_at [llength $wrong] [first_few $wrong]]

# The same with every input driven by the SDC's driving cell. A model pin
# holds its net's whole capacitance, where the block's driver sees the
# net's resistance too, so the top's arrival at a pin with a long net inside
# the block is a few ps late; the difference is reported, not judged.
set problems [problems_of {
  read_sdc $views/readback/${top}_${name}_drive.sdc
}]
set table [open $work/model_$name.tsv w]
puts $table "port\tcheck\tthrough\tblock_ps\tmodel_ps\tdriven_block_ps\tdriven_model_ps"
set largest 0.0
set largest_at ""
foreach row $rows {
  lassign $row port check through block_slack path buffered_block
  set buffered_model [model_slack $port $check $through]
  if {$buffered_block ne "-" && $buffered_model ne "-" && abs($buffered_model - $buffered_block) > abs($largest)} {
    set largest [expr {$buffered_model - $buffered_block}]
    set largest_at "$port $check"
  }
  puts $table [join [list $port $check $through $block_slack [dict get $model_slacks $port $check $through] $buffered_block $buffered_model] \t]
}
close $table
if {[llength $problems] > 0} {
  report 0 "model $name drive" "the inputs' driving cell was not read[first_few $problems]"
} else {
  puts [format "INFO model %s drive: with the driving cell on every input, largest difference %+.2f ps (%s)" \
    $name $largest $largest_at]
}

finish
