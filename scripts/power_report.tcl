# Idle ratio and power report at the typical corner, from gate-level activity of the workload run
#   ODB=... FULL_ACTIVITY=full.saif IDLE_ACTIVITY=idle.saif WORKLOAD_LOG=workload.log REPORT=power.rpt \
#     openroad -no_init -no_splash -exit scripts/power_report.tcl

# Targets
set idle_ratio_max_pct 15.0
set activity_min_pct 95.0

proc fail {message} {
  puts "FAIL power: $message"
  puts "POWER FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set odb [setting ODB build/flow/final.odb]
set spef [setting SPEF none]
set scope [setting ACTIVITY_SCOPE tau_engine_tb/dut/gates]
set report_file [setting REPORT build/power/power.rpt]
set parasitics_dir [setting PARASITICS_DIR [file dirname $report_file]]
set activity_files [dict create full [setting FULL_ACTIVITY] idle [setting IDLE_ACTIVITY]]
set workload_log [setting WORKLOAD_LOG]
set_thread_count [setting THREADS 4]
foreach file [list $odb $workload_log {*}[dict values $activity_files]] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {$spef ne "none" && ![file exists $spef]} {
  fail "no parasitics file $spef"
}

# Windows printed by the workload run
set log [open $workload_log]
set figures [dict create]
foreach line [split [read $log] \n] {
  if {[regexp {^FIGURE (\w+) ([0-9.]+)$} $line -> name value]} {
    dict set figures $name $value
  }
}
close $log
set windows [dict create]
foreach window {full idle} {
  foreach edge {start end} {
    if {![dict exists $figures ${window}_${edge}_ns]} {
      fail "$workload_log has no FIGURE ${window}_${edge}_ns"
    }
  }
  set start [dict get $figures ${window}_start_ns]
  set end [dict get $figures ${window}_end_ns]
  if {$end <= $start} {
    fail "the $window window ends at $end ns, before it starts at $start ns"
  }
  dict set windows $window [list $start $end]
}

# Each activity file must cover its window exactly
proc saif_duration_ns {file} {
  set channel [open $file]
  set duration ""
  set scale ""
  while {[gets $channel line] >= 0 && ($duration eq "" || $scale eq "")} {
    if {$scale eq "" && [regexp {^\s*\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)} $line -> multiplier unit]} {
      set scale [expr {$multiplier * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    }
    if {$duration eq ""} {
      regexp {^\s*\(DURATION\s+([0-9]+)\)} $line -> duration
    }
  }
  close $channel
  if {$duration eq "" || $scale eq ""} {
    fail "$file has no DURATION or TIMESCALE"
  }
  return [expr {$duration * $scale}]
}

foreach window {full idle} {
  set file [dict get $activity_files $window]
  lassign [dict get $windows $window] start end
  set recorded [saif_duration_ns $file]
  if {abs($recorded - ($end - $start)) > 0.002} {
    fail [format "%s covers %.3f ns, but the %s window is %.3f ns long" $file $recorded $window [expr {$end - $start}]]
  }
}

# Typical corner, LVT and SLVT, the database and the functional SDC
source [file join [file dirname [info script]] power_design.tcl]
load_typical_design $odb constraints/tau_engine_func.sdc

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set clocks [expr {$::clock_tree_built ? "clocks propagated through the tree" : "ideal clocks, no tree yet"}]

# Parasitics
if {$spef ne "none"} {
  read_spef $spef
  set parasitics "read from $spef, $clocks"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set extracted [file join $parasitics_dir tau_engine.spef]
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted from the routing (OpenRCX), $clocks"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, since the database has no routing, $clocks"
}

# Nets that a macro drives, directly or through buffers and inverters. The
# timer never propagates activity from a macro output, because the fakeram
# models have no sequential group, so the pins on these nets keep zero
# activity whatever the SAIF file gives them.
set macro_insts [dict create]
foreach macro $macros {
  dict set macro_insts $macro [get_cells -quiet -filter "ref_name == $macro" *]
}
set macro_nets [dict create]
set pending [get_pins -of_objects [concat {*}[dict values $macro_insts]] -filter "direction == output"]
while {[llength $pending] > 0} {
  set net [get_nets -quiet -of_objects [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "" || [dict exists $macro_nets [get_full_name $net]]} continue
  dict set macro_nets [get_full_name $net] 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
}

# Activity that the timer uses on every cell pin: simulated, the clock's own
# rate on the free-running clock tree, or none
proc activity_census {} {
  set counts [dict create simulated 0 clock 0 macro_output 0 other 0]
  set others {}
  foreach pin [get_pins *] {
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "saif"} {
      dict incr counts simulated
    } elseif {$origin eq "clock"} {
      dict incr counts clock
    } elseif {$origin eq "unknown" && [dict exists $::macro_nets [get_full_name [get_nets -quiet -of_objects $pin]]]} {
      dict incr counts macro_output
    } else {
      dict incr counts other
      if {[llength $others] < 5} {
        lappend others "[get_full_name $pin] ($origin)"
      }
    }
  }
  dict set counts examples $others
  return $counts
}

# Pins and ports that can take an activity, before any file is read
utl::redirectStringBegin
report_activity_annotation
set output [utl::redirectStringEnd]
if {![regexp {unannotated\s+([0-9]+)} $output -> total_pins] || $total_pins == 0} {
  fail "the timer reports no pins to annotate"
}

set scene [sta::cmd_scene]
set results [dict create]
foreach window {full idle} {
  set file [dict get $activity_files $window]

  # A second read_saif keeps the first file's activity on every pin that it
  # does not name, so each file must cover the design on its own
  utl::redirectStringBegin
  read_saif -scope $scope $file
  set output [utl::redirectStringEnd]
  if {![regexp {Annotated ([0-9]+) pin activities} $output -> annotated]} {
    fail "read_saif gave no count for $file"
  }
  set annotated_pct [expr {100.0 * $annotated / $total_pins}]
  if {$annotated_pct < $activity_min_pct} {
    fail [format "%s annotates %d of %d pins (%.1f%%), fewer than %.0f%%" $file $annotated $total_pins \
      $annotated_pct $activity_min_pct]
  }

  set census [activity_census]
  set pins [expr {[dict get $census simulated] + [dict get $census clock] + [dict get $census macro_output] \
    + [dict get $census other]}]
  set covered_pct [expr {100.0 * ([dict get $census simulated] + [dict get $census clock]) / max($pins, 1)}]
  if {$covered_pct < $activity_min_pct} {
    fail [format "the timer uses activity on %.1f%% of %d cell pins, fewer than %.0f%%, for example %s" \
      $covered_pct $pins $activity_min_pct [join [dict get $census examples] ", "]]
  }
  dict set census annotated $annotated
  dict set results $window census $census

  # Groups: total, sequential, combinational, clock, macro, pad
  set power [sta::design_power $scene]
  foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
    dict set results $window $group [lrange $power $index [expr {$index + 3}]]
  }
  foreach macro $macros {
    set sum {0.0 0.0 0.0 0.0}
    foreach inst [dict get $macro_insts $macro] {
      set sum [lmap a $sum b [sta::instance_power $inst $scene] { expr {$a + $b} }]
    }
    dict set results $window $macro $sum
  }

  # Standard cells: the design without its macros and pads
  dict set results $window cells [lmap a [dict get $results $window total] b [dict get $results $window macro] \
    c [dict get $results $window pad] { expr {$a - $b - $c} }]
}

# The macro group must hold the macros and nothing else
foreach window {full idle} {
  set listed [expr {[lindex [dict get $results $window fakeram_32x46] 3] + [lindex [dict get $results $window fakeram_256x128] 3]}]
  set group [lindex [dict get $results $window macro] 3]
  if {abs($listed - $group) > 1e-9 + 1e-6 * $group} {
    fail [format "the macro group holds %.4f mW in the %s window, the macros %.4f mW" \
      [expr {$group * 1e3}] $window [expr {$listed * 1e3}]]
  }
}

set full_cells [lindex [dict get $results full cells] 3]
set idle_cells [lindex [dict get $results idle cells] 3]
if {$full_cells <= 0} {
  fail "no standard-cell power in the full-load window"
}
set ratio_pct [expr {100.0 * $idle_cells / $full_cells}]

# Report
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

set names [dict create full "full load" idle "idle"]
set report [open $report_file w]
puts $report "tau_engine power at the typical corner (ASAP7 TT, 0.7 V, 25 C)"
puts $report ""
puts $report "database    $odb"
puts $report "parasitics  $parasitics"
puts $report "activity    gate-level run of the workload on the database's netlist, as SAIF"
puts $report ""
puts $report "Power by part (mW)"
puts $report [format "  %-22s %10s %10s  %s" part "full load" idle basis]
puts $report [format "  %-22s %10s %10s  %s" "standard cells" [mw $full_cells] [mw $idle_cells] "simulated activity"]
set totals [dict create full $full_cells idle $idle_cells]
foreach macro $macros {
  foreach window {full idle} {
    dict set totals $window [expr {[dict get $totals $window] + [lindex [dict get $results $window $macro] 3]}]
  }
  puts $report [format "  %-22s %10s %10s  %s" "$macro x[llength [dict get $macro_insts $macro]]" \
    [mw [lindex [dict get $results full $macro] 3]] [mw [lindex [dict get $results idle $macro] 3]] \
    "estimate, abstract model with a typical view only"]
}
puts $report [format "  %-22s %10s %10s  %s" block [mw [dict get $totals full]] [mw [dict get $totals idle]] \
  "estimate, since it holds the SRAM rows"]
puts $report ""
puts $report "Windows and cell pins by source of activity"
puts $report [format "  %-10s %11s %11s %10s %9s %9s %7s %9s %6s" window start_ns end_ns length_ns annotated \
  simulated clock macro_out other]
foreach window {full idle} {
  lassign [dict get $windows $window] start end
  set census [dict get $results $window census]
  puts $report [format "  %-10s %11.3f %11.3f %10.3f %9d %9d %7d %9d %6d" [dict get $names $window] $start $end \
    [expr {$end - $start}] [dict get $census annotated] [dict get $census simulated] [dict get $census clock] \
    [dict get $census macro_output] [dict get $census other]]
}
puts $report "  The file annotates pins and ports. The other columns count the activity that the timer"
puts $report "  uses on cell pins. The free-running clock tree, up to the clock gates and the ungated"
puts $report "  flops, takes the clock's own rate, as in the run."
puts $report "  Pins on the nets that the macros drive keep zero activity, because the timer does not"
puts $report "  propagate from a macro output. This leaves out part of the full-load power of the read"
puts $report "  paths, so the idle ratio errs high."
puts $report ""
puts $report "Standard cells, macros excluded (mW)"
puts $report [format "  %-10s %9s %9s %9s %9s %9s" window total internal switching leakage clock]
foreach window {full idle} {
  lassign [dict get $results $window cells] internal switching leakage total
  puts $report [format "  %-10s %9s %9s %9s %9s %9s" [dict get $names $window] [mw $total] [mw $internal] \
    [mw $switching] [mw $leakage] [mw [lindex [dict get $results $window clock] 3]]]
}
puts $report "  The clock column is the clock network (buffers, inverters and clock gates). Flop clock"
puts $report "  pins count with the sequential group below."
if {!$::clock_tree_built} {
  puts $report "  Before the clock tree no cell drives the clock port nets, so their switching is missing."
}
puts $report ""
puts $report "Standard cells by group, total (mW)"
puts $report [format "  %-10s %13s %13s %13s" window sequential combinational clock]
foreach window {full idle} {
  puts $report [format "  %-10s %13s %13s %13s" [dict get $names $window] \
    [mw [lindex [dict get $results $window sequential] 3]] [mw [lindex [dict get $results $window combinational] 3]] \
    [mw [lindex [dict get $results $window clock] 3]]]
}
puts $report ""
puts $report "Macros, estimates on abstract models (mW)"
puts $report [format "  %-16s %5s %-10s %9s %9s %9s %9s" macro count window total internal switching leakage]
foreach macro $macros {
  foreach window {full idle} {
    lassign [dict get $results $window $macro] internal switching leakage total
    puts $report [format "  %-16s %5d %-10s %9s %9s %9s %9s  estimate" $macro [llength [dict get $macro_insts $macro]] \
      [dict get $names $window] [mw $total] [mw $internal] [mw $switching] [mw $leakage]]
  }
}
puts $report "  The fakeram Liberty views are abstract models with a typical corner only, so these"
puts $report "  figures are estimates. Their output nets carry no switching power (see above). The"
puts $report "  macros are left out of the idle ratio."
puts $report ""
set verdict [expr {$ratio_pct <= $idle_ratio_max_pct ? "PASS" : "FAIL"}]
puts $report [format "idle ratio %.2f%% (%s mW idle over %s mW full load, standard cells), at most %.0f%%: %s" \
  $ratio_pct [mw $idle_cells] [mw $full_cells] $idle_ratio_max_pct $verdict]
close $report
puts [exec cat $report_file]

foreach window {full idle} {
  set census [dict get $results $window census]
  puts [format "INFO power %s: %s mW standard cells, %s mW macros (estimate), activity on %d simulated and %d clock pins" \
    [dict get $names $window] [mw [lindex [dict get $results $window cells] 3]] \
    [mw [lindex [dict get $results $window macro] 3]] [dict get $census simulated] [dict get $census clock]]
}
# For the hand-off the report itself is the product, and the own checks
# judge the ratio
if {$verdict ne "PASS"} {
  set message [format "idle ratio %.2f%%, more than %.0f%%" $ratio_pct $idle_ratio_max_pct]
  if {[setting POWER_REPORT_ONLY 0]} {
    puts "FAIL power: $message"
    puts "POWER REPORTED"
    exit 0
  }
  fail $message
}
puts [format "PASS power: idle ratio %.2f%%, at most %.0f%%" $ratio_pct $idle_ratio_max_pct]
puts "POWER PASS"
