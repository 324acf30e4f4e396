# Own timing of the routed or globally routed database against sign-off's slack
source flow/common.tcl

set source $::env(CORRELATION_SOURCE)
set session $::env(CORRELATION_SESSION)
set corner $::env(TIMING_CORNER)
set tag ${source}_${session}_$corner
set endpoint_count 200
if {$source ni {final global_route}} {
  utl::error FLW 130 "CORRELATION_SOURCE must be final or global_route, not $source"
}
if {$session ni {single flow flow_reread}} {
  utl::error FLW 131 "CORRELATION_SESSION must be single, flow or flow_reread, not $session"
}
if {$corner ni {SS FF}} {
  utl::error FLW 132 "TIMING_CORNER must be SS or FF, not $corner"
}

# Sign-off's slack at every endpoint of the functional mode at this corner
set signoff_dir build/signoff/tau_engine/timing
if {[info exists ::env(SIGNOFF_TIMING)]} {
  set signoff_dir $::env(SIGNOFF_TIMING)
}
set signoff_file [file join $signoff_dir func $corner sta.tsv]
if {![file readable $signoff_file]} {
  utl::error FLW 133 "$signoff_file is missing"
}
set input [open $signoff_file]
set signoff_slack [dict create max {} min {}]
set unparsed {}
while {[gets $input line] >= 0} {
  if {![string match "slack\t*" $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 7 || [lindex $fields 1] ni {max min} || ![string is double -strict [lindex $fields 4]]} {
    lappend unparsed $line
    continue
  }
  lassign $fields kind delay check flag slack endpoint startpoint
  if {$check ni {setup hold {output setup} {output hold}}} continue
  dict lappend signoff_slack $delay [list $endpoint [expr {$slack * 1000.0}] $startpoint]
}
close $input
if {[llength $unparsed] > 0} {
  utl::error FLW 134 "[llength $unparsed] slack lines of $signoff_file do not parse, the first: [lindex $unparsed 0]"
}
foreach delay {max min} {
  if {[llength [dict get $signoff_slack $delay]] < $endpoint_count} {
    utl::error FLW 135 "$signoff_file holds only [llength [dict get $signoff_slack $delay]] $delay endpoints"
  }
}

# Libraries: one corner, as sign-off reads them, or both, as the flow's
# stages do
suppress_message STA 1212
suppress_message STA 1140
set corner_args {}
if {$session eq "single"} {
  set corner_libs [dict create SS $::env(SLOW_LIBS) FF $::env(FAST_LIBS)]
  foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
} else {
  read_libraries
  set corner_args [list -corner [dict get {SS slow FF fast} $corner]]
}

# Database and parasitics
set ::clock_tree_built 1
if {$source eq "final"} {
  read_db $flow_dir/13_finish.odb
  if {$session eq "single"} {
    read_spef $flow_dir/final.spef
    read_sdc $::env(SDC_FUNC)
  } else {
    read_sdc $::env(SDC_FUNC)
    read_spef $flow_dir/final.spef
  }
  # The port budgets' reference pin is picked when the SDC is read, so a
  # second reading picks it on the extracted parasitics
  if {$session eq "flow_reread"} {
    read_sdc $::env(SDC_FUNC)
  }
} else {
  read_db $flow_dir/11_global_route.odb
  set_parasitics_model
  read_sdc $::env(SDC_FUNC)
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc endpoint_object {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    utl::error FLW 136 "sign-off endpoint $name is not found in this database"
  }
  return $object
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1)}]
}

# Sign-off's worst endpoints, ours against theirs
set table [open [file join $report_dir correlation_$tag.tsv] w]
puts $table "delay\tendpoint\tsignoff_ps\town_ps\tdifference_ps\tstartpoint_signoff\tstartpoint_own"
set summary {}
foreach delay {max min} {
  set worst [lrange [lsort -real -index 1 [dict get $signoff_slack $delay]] 0 [expr {$endpoint_count - 1}]]
  set differences {}
  set same_start 0
  foreach entry $worst {
    lassign $entry endpoint reference startpoint
    # An output port checked both against its output delay and under a
    # reset bound is matched by its startpoint
    set path_ends [find_timing_paths -to [endpoint_object $endpoint] -path_delay $delay {*}$corner_args \
      -group_path_count 10 -endpoint_path_count 10 -unique_paths_to_endpoint]
    if {[llength $path_ends] == 0} {
      utl::error FLW 137 "no $delay path ends at $endpoint"
    }
    set own [get_property [lindex $path_ends 0] slack]
    set own_start [get_full_name [get_property [lindex $path_ends 0] startpoint]]
    foreach path_end $path_ends {
      if {[get_full_name [get_property $path_end startpoint]] eq $startpoint} {
        set own [get_property $path_end slack]
        set own_start $startpoint
        incr same_start
        break
      }
    }
    set difference [expr {$own - $reference}]
    lappend differences $difference
    puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%s" $delay $endpoint $reference $own $difference $startpoint $own_start]
  }
  set magnitudes [lmap value $differences { expr {abs($value)} }]
  set largest [lindex $worst [lsearch -exact $magnitudes [tcl::mathfunc::max {*}$magnitudes]] 0]
  set above_10 0
  foreach value $differences {
    if {$value > 10.0} {
      incr above_10
    }
  }
  lappend summary [format "%-6s %9d %9.2f %9.2f %9.2f %9.2f %9.2f %9d %9d   %s" [dict get {max setup min hold} $delay] \
    [llength $differences] [mean $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
    [mean $magnitudes] [tcl::mathfunc::max {*}$magnitudes] $above_10 $same_start $largest]
}
close $table

# Our own worst endpoint, which need not be among sign-off's worst
set own_worst {}
foreach delay {max min} {
  set path_end [lindex [find_timing_paths -path_delay $delay {*}$corner_args -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set own [get_property $path_end slack]
  set reference [lsearch -inline -exact -index 0 [dict get $signoff_slack $delay] $endpoint]
  lappend own_worst [format "own worst %s: %.2f ps at %s, where sign-off has %s" [dict get {max setup min hold} $delay] \
    $own $endpoint [expr {$reference eq "" ? "no entry" : [format "%.2f ps" [lindex $reference 1]]}]]
}

set report_file [file join $report_dir correlation_$tag.rpt]
set report [open $report_file w]
puts $report "Own slack less sign-off's (ps) on sign-off's $endpoint_count worst endpoints, func mode, corner $corner"
puts $report "Database: [dict get {final {13_finish.odb with final.spef} global_route {11_global_route.odb with global-route parasitics}} $source]"
puts $report "Session: [dict get {single {one corner, as sign-off} flow {both corners, SDC before SPEF, as the flow's stages}\
  flow_reread {both corners, SDC read again after the SPEF}} $session]"
puts $report "A positive difference is optimistic: our slack is better than sign-off's."
puts $report ""
puts $report [format "%-6s %9s %9s %9s %9s %9s %9s %9s %9s   %s" check endpoints mean min max mean_abs max_abs \
  over_10 same_start "largest at"]
puts $report [join $summary \n]
puts $report ""
puts $report [join $own_worst \n]
close $report
puts [exec cat $report_file]

# Sign-off's worst setup endpoints, stage by stage
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc location {inst} {
  global micron
  set box [$inst getBBox]
  return [format "(%.1f, %.1f)" [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

# Routed length by layer from the wire's shapes, each segment counted
# between its end points
proc routed_length {net} {
  global micron
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [[$path_shape cget -layer] getName]
      set length [expr {(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / $micron}]
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
    }
  }
  return $lengths
}

proc half_perimeter {net} {
  global micron
  set xs {}
  set ys {}
  foreach box [concat [lmap iterm [$net getITerms] { $iterm getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]] {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / $micron}]
}

proc guide_layers {net} {
  set layers [dict create]
  foreach guide [$net getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  return [join [lmap {layer count} $layers { format "%s:%d" $layer $count }] " "]
}

# report_net only prints, so its output is caught in a string
proc wire_capacitance {net_name} {
  utl::redirectStringBegin
  set failed [catch {report_net -digits 2 $net_name} message]
  set text [utl::redirectStringEnd]
  if {$failed} {
    utl::error FLW 138 "report_net $net_name failed: $message"
  }
  # A range gives its upper end
  if {![regexp {Wire capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    utl::error FLW 139 "report_net gives no wire capacitance for $net_name"
  }
  return [expr {$high eq "" ? $low : $high}]
}

set register_ends [lsearch -all -inline -glob -index 0 [dict get $signoff_slack max] */*]
set worst_setup [lmap entry [lrange [lsort -real -index 1 $register_ends] 0 5] { lindex $entry 0 }]
set stage_file [open [file join $report_dir path_stages_$tag.tsv] w]
puts $stage_file "endpoint\tpin\tarrival_ps\tincrement_ps\tnet\tfanout\twire_ff\thalf_perimeter_um\trouted_um\tlayers\tguides\tdriver_at_um"
set summary_file [open [file join $report_dir worst_setup_paths_$tag.tsv] w]
puts $summary_file "endpoint\tslack_ps\tlaunch_ps\tcapture_ps\tdata_ps\tsetup_and_uncertainty_ps\tlaunch_at_um\tcapture_at_um\tstartpoint"
foreach endpoint $worst_setup {
  set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max {*}$corner_args \
    -group_path_count 1 -endpoint_path_count 1] 0]
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set points [lmap point [get_property $path_end points] {
    list [get_full_name [get_property $point pin]] [get_property $point arrival] [get_property $point required]
  }]
  lassign [lindex $points end] - arrival required

  # Clock arrivals at the two flops, read once the path is copied out: late
  # at the launch and early at the capture, as the check takes them. An
  # input port launches at its arrival, input delay included.
  set end_inst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
  set capture [get_property [get_pins $end_inst/CLK] arrival_min_rise]
  if {[string first / $start] < 0} {
    set launch [lindex $points 0 1]
    set launch_at "port $start"
  } else {
    set start_inst [string range $start 0 [expr {[string last / $start] - 1}]]
    set launch [get_property [get_pins $start_inst/CLK] arrival_max_rise]
    set launch_at [location [sta::sta_to_db_inst [get_cells $start_inst]]]
  }
  puts $summary_file [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s" $endpoint $slack $launch $capture \
    [expr {$arrival - $launch}] [expr {$::env(CLOCK_PERIOD) + $capture - $required}] $launch_at \
    [location [sta::sta_to_db_inst [get_cells $end_inst]]] $start]

  set previous [lindex $points 0 1]
  foreach point $points {
    lassign $point pin arrival
    set increment [expr {$arrival - $previous}]
    set previous $arrival
    set pin_object [get_pins -quiet $pin]
    set net_text "\t\t\t\t\t\t\t"
    if {[llength $pin_object] == 1 && [get_property $pin_object direction] eq "output"} {
      set sta_net [get_nets -of_objects $pin_object]
      set net [sta::sta_to_db_net $sta_net]
      set lengths [routed_length $net]
      set net_text [format "\t%s\t%d\t%.2f\t%.1f\t%.1f\t%s\t%s\t%s" [get_full_name $sta_net] [expr {[llength [$net getITerms]] - 1}] \
        [wire_capacitance [get_full_name $sta_net]] [half_perimeter $net] [tcl::mathop::+ 0.0 {*}[dict values $lengths]] \
        [join [lmap {layer length} $lengths { format "%s:%.1f" $layer $length }] " "] [guide_layers $net] \
        [location [[sta::sta_to_db_pin $pin_object] getInst]]]
    }
    puts $stage_file [format "%s\t%s\t%.1f\t%.1f%s" $endpoint $pin $arrival $increment $net_text]
  }
}
close $summary_file
close $stage_file

# Against the global route stage, from the global_route session's tables
proc read_table {file_name key_columns} {
  if {![file readable $file_name]} {
    utl::error FLW 140 "$file_name is missing: run the global_route session at SS first"
  }
  set input [open $file_name]
  gets $input
  set rows [dict create]
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    dict set rows {*}[lrange $fields 0 [expr {$key_columns - 1}]] $fields
  }
  close $input
  return $rows
}

if {$source eq "final" && $session eq "single" && $corner eq "SS"} {
  set routed [read_table [file join $report_dir path_stages_$tag.tsv] 2]
  set global [read_table [file join $report_dir path_stages_global_route_single_SS.tsv] 2]
  set routed_paths [read_table [file join $report_dir worst_setup_paths_$tag.tsv] 1]
  set global_paths [read_table [file join $report_dir worst_setup_paths_global_route_single_SS.tsv] 1]

  set compare_file [file join $report_dir worst_setup_stages_SS.rpt]
  set compare [open $compare_file w]
  puts $compare "Sign-off's six worst setup paths at SS: global-route parasitics (11_global_route.odb) against final.spef"
  puts $compare ""
  puts $compare [format "%-24s %9s %9s %8s %8s %8s %8s %8s  %-14s %s" endpoint global routed change \
    launch capture data setup launch_at capture_at]
  foreach endpoint $worst_setup {
    set before [dict get $global_paths $endpoint]
    set after [dict get $routed_paths $endpoint]
    set change {}
    foreach column {1 2 3 4 5} {
      lappend change [expr {[lindex $after $column] - [lindex $before $column]}]
    }
    puts $compare [format "%-24s %9.1f %9.1f %+8.1f %+8.1f %+8.1f %+8.1f %+8.1f  %-14s %s" $endpoint [lindex $before 1] \
      [lindex $after 1] {*}$change [lindex $after 6] [lindex $after 7]]
  }
  puts $compare "Changes in ps, routed less global route. Launch is the late clock arrival at the launch flop,"
  puts $compare "capture the early one at the capture flop, setup the setup time and uncertainty less the"
  puts $compare "reconvergence credit; the slack changes by capture - launch - data - setup."

  foreach endpoint $worst_setup {
    puts $compare ""
    puts $compare $endpoint
    puts $compare [format "  %-34s %7s %7s %7s %8s %8s %6s %8s %8s  %-14s %-26s %s" pin global routed change \
      global_fF routed_fF fanout hpwl_um routed_um driver_at "routed layers" "global-route guides"]
    set total 0.0
    dict for {pin fields} [dict get $routed $endpoint] {
      if {![dict exists $global $endpoint $pin]} {
        utl::error FLW 141 "$pin of the $endpoint path is not on the global-route path"
      }
      set before [dict get $global $endpoint $pin]
      lassign $fields - - - increment net fanout wire half routed_length layers guides driver_at
      set change [expr {$increment - [lindex $before 3]}]
      set total [expr {$total + $change}]
      set line [format "  %-34s %7.1f %7.1f %+7.1f" $pin [lindex $before 3] $increment $change]
      if {$net ne ""} {
        append line [format " %8.2f %8.2f %6d %8.1f %8.1f  %-14s %-26s %s" [lindex $before 6] $wire $fanout $half \
          $routed_length $driver_at $layers $guides]
      }
      puts $compare $line
    }
    puts $compare [format "  %-34s %7s %7s %+7.1f" "after the launch flop's output" "" "" $total]
  }
  close $compare
  puts [exec cat $compare_file]
}
