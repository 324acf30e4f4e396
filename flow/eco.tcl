# Timing ECO on the routed database, one step a session (ECO_STEP):
#   extract  parasitics of ECO_IN into ECO_SPEF, and nothing written back
#   func     repair slew, setup and hold in the functional mode on ECO_SPEF
#   shift    repair hold in the scan shift mode on ECO_SPEF
#   final    write the final database, netlist and DEF, then extract them
#   report   report a mode on the final database and its SPEF
# A repair step routes again the nets of changed cells, or every net after a
# larger repair, and writes ECO_OUT.
# Extraction drops the router's patches from the database in memory, so no
# session that extracts writes a database after it.
source flow/common.tcl
source flow/clock_tools.tcl

set step $::env(ECO_STEP)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_IN)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
set_parasitics_model

# The kit has one set of extraction rules, used for both corners
proc extract_to {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

switch $step {
  extract {
    extract_to $::env(ECO_SPEF)
    exit
  }
  final {
    write_db $flow_dir/final.odb
    write_def $flow_dir/final.def
    write_verilog $flow_dir/final.v
    check_placement -verbose
    check_supplies
    check_macros
    check_scan_chains final
    extract_to $flow_dir/final.spef
    read_spef $flow_dir/final.spef
    read_mode_constraints $mode $::flow_dir/14_eco_shift_flow.sdc
    report_stage final
    report_hold final
    report_clock_latencies final
    report_clock_skew -digits 1 > $report_dir/final.skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.electrical.rpt
    exit
  }
  report {
    read_spef $::env(ECO_SPEF)
    read_mode_constraints $mode $::flow_dir/14_eco_shift_flow.sdc
    report_hold final_$mode
    report_checks -path_delay max -group_path_count 3 -digits 1 > $report_dir/final_$mode.setup_paths.rpt
    exit
  }
}

# Repair steps
read_spef $::env(ECO_SPEF)
read_mode_constraints $mode $::flow_dir/14_eco_shift_flow.sdc
set tag 14_eco_$step
report_stage ${tag}_before
report_hold ${tag}_before
report_check_types -max_slew -max_capacitance -violators > $report_dir/${tag}_before.electrical.rpt

# The test clock mux's tap is set again on routed parasitics; functional
# timing doesn't see it
set tap_nets {}
if {$step eq "func"} {
  set tap_nets [retune_test_mux_clock]
}

set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
if {$step eq "shift"} {
  set needed [expr {$hold_slack < $::env(ECO_HOLD_MARGIN)}]
} else {
  set needed [expr {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0 || $cap_misses > 0 || [llength $tap_nets] > 0}]
}
set repair [expr {$::env(ECO_REPAIR) && $needed}]
utl::info FLW 71 [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses: %s" \
  $step $setup_slack $hold_slack $slew_misses $cap_misses [expr {$repair ? "repairing" : "no repair"}]]
if {!$repair} {
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  exit
}

# Placed cells in the rows just above and below the given cells that overlap
# them in x, whose pins a new neighbour's shapes can also reach
proc stacked_cells {cells} {
  set block [ord::get_db_block]
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend grid [expr {[$box xMin] / $bin}],[$box yMin] $inst
  }
  set found [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach y [list [$box yMax] [expr {[$box yMin] - $height}]] {
      for {set x [expr {[$box xMin] / $bin - 1}]} {$x <= [$box xMax] / $bin} {incr x} {
        if {![dict exists $grid $x,$y]} continue
        foreach other [dict get $grid $x,$y] {
          set other_box [$other getBBox]
          if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]} {
            dict set found $other 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Cells as routed
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Global routing keeps the guides of the nets that no change touches
remove_fillers
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
if {$step eq "func"} {
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
}
repair_hold $::env(ECO_HOLD_MARGIN)

# Cells that the repair left as routed are locked while the new and resized
# ones are legalised, so that only those move
proc same_as_routed {inst} {
  upvar routed routed
  set name [$inst getName]
  return [expr {[dict exists $routed $name] &&
    [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [same_as_routed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  if {![same_as_routed $inst]} {
    lappend changed $inst
  }
}

# Destroys the wires of the given nets, or of every signal net
proc destroy_wires {nets} {
  if {$nets eq "all"} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $nets]
}

# A small repair routes the nets of the changed cells again, with those of
# the cells that abut them in their row and of the cells in the rows just
# above and below, whose pin access a new neighbour can block. The guides of
# the other nets are kept.
set incremental [expr {[llength $changed] <= $::env(ECO_INCREMENTAL_CELLS)}]
set nets [dict create]
if {$incremental} {
  set rerouted [concat $changed [abutting_cells $changed] [stacked_cells $changed]]
  foreach inst $rerouted {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $tap_nets {
    dict set nets [$net getName] $net
  }
  destroy_wires [dict values $nets]
  utl::info FLW 70 "$step: [llength $changed] cells added, moved or resized, [expr {[llength $rerouted] - [llength $changed]}] next to them; [dict size $nets] nets to route again"
}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/$tag.congestion.rpt

# A larger repair, or an incremental route that finds a pin without access,
# routes every signal net again from the guides
if {!$incremental} {
  utl::info FLW 70 "$step: [llength $changed] cells added, moved or resized; [destroy_wires all] nets to route again"
}
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
      -output_drc $report_dir/$tag.drc.rpt \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [lsort -unique [regexp -all -inline -line {DRT-1231\] Pin \S+} $output]]
  if {!$incremental || [llength $pins] == 0} {
    utl::error FLW 72 "$step: detailed routing failed: $message"
  }
  set incremental 0
  utl::warn FLW 74 "$step: the incremental route found no access to [llength $pins] pins ([join $pins {, }]); [destroy_wires all] nets to route again"
}
set markers 0
if {[file exists $report_dir/$tag.drc.rpt]} {
  set file [open $report_dir/$tag.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
utl::info FLW 60 "$step: detailed routing left $markers violation markers"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
check_scan_chains $tag
write_db $::env(ECO_OUT)
