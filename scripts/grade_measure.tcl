# Setup at the slow corner of a routed database at the environment's
# CLOCK_PERIOD: the failing endpoints by unit with each unit's worst slack,
# and the cells on failing paths (their output's slack under the threshold)
# by unit with their area, SLVT and flop counts. The speed grade's first
# step (doc/plan.rst, Release 1.5): release 1.3's routed database timed at
# 888 ps with the functional SDC's bounds derived from the period.
#   MEASURE_ODB=... MEASURE_SPEF=... MEASURE_OUT=dir CLOCK_PERIOD=888 \
#   MEASURE_THRESHOLDS="0 10" openroad -no_init -exit scripts/grade_measure.tcl
# Thresholds are in ps of slack at CLOCK_PERIOD: under 0 is a miss, under 10
# a path within the flow's 10 ps repair margin.
source flow/common.tcl

foreach name {MEASURE_ODB MEASURE_SPEF MEASURE_OUT CLOCK_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MEASURE FAIL: $name is not set"
    exit 1
  }
}
foreach file [list $::env(MEASURE_ODB) $::env(MEASURE_SPEF)] {
  if {![file exists $file]} {
    puts "MEASURE FAIL: no file $file"
    exit 1
  }
}
set out $::env(MEASURE_OUT)
file mkdir $out
set thresholds [expr {[info exists ::env(MEASURE_THRESHOLDS)] ? $::env(MEASURE_THRESHOLDS) : {0 10}}]

# One corner in the session, as sign-off times it
suppress_message STA 1212
suppress_message STA 1140
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(MEASURE_ODB)
set ::clock_tree_built 1
read_constraints
set_parasitics_model
read_spef $::env(MEASURE_SPEF)

set block [ord::get_db_block]
# The timer's names carry no escapes; the database's may
set db_inst [dict create]
foreach inst [$block getInsts] {
  dict set db_inst [string map {\\ ""} [$inst getName]] $inst
}
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]

# Endpoints: every path end with its worst path, judged at each threshold
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [lindex [lsort -real $thresholds] end]] {
  set path_cells {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash > 0} {
      lappend path_cells [string range $name 0 [expr {$slash - 1}]]
    }
  }
  lappend ends [list [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]] \
    [get_full_name [[[$path_end path] start_path] pin]] [lsort -unique $path_cells]]
}
if {[llength $ends] == 0 && $worst < [lindex [lsort -real $thresholds] end]} {
  puts "MEASURE FAIL: worst slack $worst ps but no path end found"
  exit 1
}

# Cells on failing paths: a cell counts once, by the worst slack of its
# outputs (the timer's user unit, ps). The clock tree's cells carry the
# slack of the paths that they clock and are left out: they are not on the
# data path.
set cell_slack [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
  set name [get_full_name $pin]
  set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
  set net [[dict get $db_inst $inst_name] findITerm [string range $name [expr {[string last / $name] + 1}] end]]
  if {$net ne "NULL"} {
    set net [$net getNet]
  }
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
  if {![dict exists $cell_slack $inst_name] || $slack < [dict get $cell_slack $inst_name]} {
    dict set cell_slack $inst_name $slack
  }
}

set summary [open $out/measure.rpt w]
puts $summary [format "database %s, spef %s" $::env(MEASURE_ODB) $::env(MEASURE_SPEF)]
puts $summary [format "core_clk %s ps, slow corner alone, clocks propagated" $::env(CLOCK_PERIOD)]
puts $summary [format "worst setup slack %.1f ps, TNS %.1f ps" $worst $tns]
set endpoints_tsv [open $out/endpoints.tsv w]
puts $endpoints_tsv "slack_ps\tendpoint\tend_unit\tstartpoint\tstart_unit"
foreach entry [lsort -real -index 0 $ends] {
  lassign $entry slack end start
  puts $endpoints_tsv [format "%.2f\t%s\t%s\t%s\t%s" $slack $end [unit_of $end] $start [unit_of $start]]
}
close $endpoints_tsv

set cells_tsv [open $out/cells.tsv w]
puts $cells_tsv "slack_ps\tcell\tmaster\tunit\tarea_um2"
foreach threshold $thresholds {
  set by_unit [dict create]
  set path_cells [dict create]
  foreach entry $ends {
    lassign $entry slack end start cells
    if {$slack >= $threshold} continue
    set unit [unit_of $end]
    dict incr by_unit $unit
    foreach cell $cells {
      dict set path_cells $unit $cell 1
    }
    if {![dict exists $by_unit worst,$unit] || $slack < [dict get $by_unit worst,$unit]} {
      dict set by_unit worst,$unit $slack
    }
  }
  set cone [dict create]
  dict for {inst_name slack} $cell_slack {
    if {$slack >= $threshold} continue
    if {![dict exists $db_inst $inst_name]} {
      puts "MEASURE FAIL: no instance $inst_name in the database"
      exit 1
    }
    set master [[dict get $db_inst $inst_name] getMaster]
    if {[$master isBlock]} continue
    set unit [unit_of $inst_name]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr cone cells,$unit
    dict set cone area,$unit [expr {([dict exists $cone area,$unit] ? [dict get $cone area,$unit] : 0) + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr cone slvt,$unit }
    if {[regexp {^(SDFH|DFFHQN)} [$master getName]]} { dict incr cone flops,$unit }
    if {$threshold == [lindex [lsort -real $thresholds] end]} {
      puts $cells_tsv [format "%.2f\t%s\t%s\t%s\t%.4f" $slack $inst_name [$master getName] $unit $area]
    }
  }
  set units [lsort -unique [concat \
    [lmap key [dict keys $by_unit] { expr {[string match worst,* $key] ? [continue] : $key} }] \
    [lmap key [dict keys $cone cells,*] { string range $key 6 end }]]]
  puts $summary ""
  puts $summary [format "slack under %+.0f ps at %s ps" $threshold $::env(CLOCK_PERIOD)]
  puts $summary "  endpoints by their unit; worst-path cells (the cells of each failing endpoint's worst path, by"
  puts $summary "  the endpoint's unit); cone cells (every cell whose output has slack under the threshold, by the"
  puts $summary "  unit in its name, where flat synthesis leaves its gates under top)"
  puts $summary [format "  %-16s %9s %10s %11s %10s %11s %6s %6s" unit endpoints worst_ps path_cells cone_cells cone_um2 slvt flops]
  set totals {0 0 0.0 0 0}
  foreach unit $units {
    set count [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : 0}]
    set unit_worst [expr {[dict exists $by_unit worst,$unit] ? [format %.1f [dict get $by_unit worst,$unit]] : "-"}]
    set cells [expr {[dict exists $cone cells,$unit] ? [dict get $cone cells,$unit] : 0}]
    set area [expr {[dict exists $cone area,$unit] ? [dict get $cone area,$unit] : 0.0}]
    set slvt [expr {[dict exists $cone slvt,$unit] ? [dict get $cone slvt,$unit] : 0}]
    set flops [expr {[dict exists $cone flops,$unit] ? [dict get $cone flops,$unit] : 0}]
    set on_paths [expr {[dict exists $path_cells $unit] ? [dict size [dict get $path_cells $unit]] : 0}]
    puts $summary [format "  %-16s %9d %10s %11d %10d %11.2f %6d %6d" $unit $count $unit_worst $on_paths $cells $area $slvt $flops]
    lassign $totals t_count t_cells t_area t_slvt t_flops
    set totals [list [expr {$t_count + $count}] [expr {$t_cells + $cells}] [expr {$t_area + $area}] \
      [expr {$t_slvt + $slvt}] [expr {$t_flops + $flops}]]
  }
  lassign $totals t_count t_cells t_area t_slvt t_flops
  set all_path_cells [dict create]
  dict for {unit cells} $path_cells {
    set all_path_cells [dict merge $all_path_cells $cells]
  }
  puts $summary [format "  %-16s %9d %10s %11d %10d %11.2f %6d %6d" total $t_count [format %.1f $worst] \
    [dict size $all_path_cells] $t_cells $t_area $t_slvt $t_flops]
}
close $cells_tsv

# Standard cells and SLVT share of the database, for the running count
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts $summary ""
puts $summary [format "standard cells %d, SLVT %d (%.2f%%)" $logic $slvt [expr {100.0 * $slvt / max($logic, 1)}]]
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/paths.rpt
puts [exec cat $out/measure.rpt]
puts "MEASURE DONE"
