# Power at the typical corner broken down by part of the design: the clock
# network by stage, the registers, combinational logic by unit, hold delay
# cells, and leakage by threshold voltage. Same libraries, parasitics and
# workload activity (full-load and idle windows) as scripts/power_report.tcl.
#   ODB=final.odb SPEF=tau_engine.spef FULL_ACTIVITY=full.saif IDLE_ACTIVITY=idle.saif \
#     REPORT=power_breakdown.rpt [TSV=instances.tsv] openroad -no_init -no_splash -exit scripts/power_breakdown.tcl
# Without SPEF the placement estimate is used (a database before routing),
# and the figures are then relative ones, for comparing stages of one kind.

proc fail {message} {
  puts "FAIL power breakdown: $message"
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

set odb [setting ODB]
set spef [setting SPEF none]
set scope [setting ACTIVITY_SCOPE tau_engine_tb/dut/gates]
set report_file [setting REPORT]
set tsv_file [setting TSV none]
set activity_files [dict create full [setting FULL_ACTIVITY] idle [setting IDLE_ACTIVITY]]
set_thread_count [setting THREADS 4]
foreach file [list $odb {*}[dict values $activity_files]] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {$spef ne "none" && ![file exists $spef]} {
  fail "no parasitics file $spef"
}

source [file join [file dirname [info script]] power_design.tcl]
load_typical_design $odb [setting SDC_FUNC constraints/tau_engine_func.sdc]
if {$spef ne "none"} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate (clock wires on M5), relative figures only"
}

# Clock network, walked down from each clock port. A cell's stage:
#   trunk     buffers and inverters above the clock gates and group buffers
#   balance   the flow's balancing and the builder's delay buffers above them
#   mux       the test clock mux
#   gate      the clock gates (clones counted apart)
#   group     the free-running groups' clock buffers (CLOCK_GROUP_BUFFER)
#   leaf      buffers and inverters below a gate or group buffer
proc clean {name} {
  return [string map {\\ {}} $name]
}
set stage_of [dict create]
set clock_of [dict create]
set leaf_nets [dict create]
set sinks_of [dict create]
set gate_of [dict create]
set gate_registers [dict create]
foreach port {core_clk pclk} {
  set queue [list [list [[$block findBTerm $port] getNet] 0 ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net below gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [clean [$inst getName]]
      if {[dict exists $stage_of $name]} continue
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        dict set sinks_of $name macro
        dict set leaf_nets [$net getName] $net
        continue
      } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
        if {$pin ni {CLK CLKN}} continue
        dict set sinks_of $name register
        dict set gate_of $name $gate
        if {$gate ne ""} {
          dict incr gate_registers $gate
        }
        dict set leaf_nets [$net getName] $net
        continue
      } elseif {[string match ICG* $master]} {
        if {$pin ne "CLK"} continue
        set stage [expr {[string match *_clone* $name] ? "gate clone" : "gate"}]
        set next_below 1
        set next_gate $name
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        if {$below} {
          set stage leaf
        } elseif {[string match free_clock_root_* $name]} {
          set stage group
        } elseif {[regexp {^(clock_balance_|delaybuf)} $name]} {
          set stage balance
        } else {
          set stage trunk
        }
        set next_below [expr {$below || $stage eq "group"}]
        set next_gate $gate
      } else {
        set stage mux
        set next_below $below
        set next_gate $gate
      }
      dict set stage_of $name $stage
      dict set clock_of $name $port
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $next_below $next_gate]
        }
      }
    }
  }
}
if {[dict size $stage_of] == 0 || [dict size $sinks_of] == 0} {
  fail "no clock network found under the clock ports"
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers behind a gate or not: whether the walk from the port passed one
set register_gated [dict map {name gate} $gate_of { expr {$gate ne ""} }]

# Units of the registers and macros from their names; combinational cells
# take the unit of the nearest register or macro that they feed (the flat
# netlist's own names carry no unit)
proc named_unit {name} {
  if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}
set cell_unit [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|DLL|DHL)} $master]} continue
  set unit [named_unit [clean [$inst getName]]]
  if {$unit eq ""} continue
  dict set cell_unit [clean [$inst getName]] $unit
  lappend queue $inst
}
for {set i 0} {$i < [llength $queue]} {incr i} {
  set inst [lindex $queue $i]
  set unit [dict get $cell_unit [clean [$inst getName]]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [net_driver_iterm $net]
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    set driver_name [clean [$driver_inst getName]]
    if {[dict exists $cell_unit $driver_name]} continue
    set master [[$driver_inst getMaster] getName]
    if {[[$driver_inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} $master]} continue
    dict set cell_unit $driver_name $unit
    lappend queue $driver_inst
  }
}

# Class of each cell
set classes [dict create]
set masters [dict create]
set units [dict create]
set vts [dict create]
foreach inst [$block getInsts] {
  set name [clean [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set class "macro $master"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $master]} {
    set class other
  } elseif {[dict exists $stage_of $name]} {
    set class "clock [dict get $stage_of $name]"
  } elseif {[dict exists $sinks_of $name]} {
    set class [expr {[dict get $register_gated $name] ? "register gated" : "register free"}]
  } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    set class "register unclocked"
  } elseif {[string match HB* $master]} {
    set class hold
  } elseif {[string match ICG* $master]} {
    set class "clock gate off tree"
  } else {
    set class "logic"
  }
  dict set classes $name $class
  dict set masters $name $master
  if {$class eq "logic" || [string match register* $class] || $class eq "hold"} {
    dict set units $name [expr {[dict exists $cell_unit $name] ? [dict get $cell_unit $name] : "none"}]
  }
  dict set vts $name [expr {[string match *_SL $master] ? "SLVT" : ([string match *_L $master] ? "LVT" : "other")}]
}

# Pin share of each clock net's switching power: the register and macro clock
# pins against the wire and the next stage's inputs
set scene [sta::cmd_scene]
set pin_share [dict create]
set pin_caps [dict create]
dict for {net_name net} $leaf_nets {
  set driver [net_driver_iterm $net]
  if {$driver eq ""} continue
  set sta_net [get_nets -quiet $net_name]
  if {[llength $sta_net] != 1} continue
  set total [$sta_net capacitance $scene max]
  if {$total <= 0} continue
  set sink_cap 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load_name [clean [[$iterm getInst] getName]]
    if {![dict exists $sinks_of $load_name]} continue
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $pin_caps $key]} {
      set lib_port [get_lib_pins -quiet */$key]
      if {[llength $lib_port] == 0} {
        fail "no Liberty pin $key"
      }
      dict set pin_caps $key [get_property [lindex $lib_port 0] capacitance]
    }
    set sink_cap [expr {$sink_cap + [dict get $pin_caps $key]}]
  }
  dict set pin_share [clean [[$driver getInst] getName]] [expr {min(1.0, $sink_cap * 1e-15 / $total)}]
}

# Power of every cell in each window
set results [dict create]
set enable_ratio [dict create]
# A name as a pattern for get_pins
proc escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}
foreach window {full idle} {
  utl::redirectStringBegin
  read_saif -scope $scope [dict get $activity_files $window]
  set output [utl::redirectStringEnd]
  if {![regexp {Annotated ([0-9]+) pin activities} $output -> annotated] || $annotated == 0} {
    fail "read_saif annotated nothing from [dict get $activity_files $window]"
  }
  # Enable ratio of each clock gate: its output's clock edges over its input's
  dict for {gate count} $gate_registers {
    set input [lindex [get_property [get_pins "[escape $gate]/CLK"] activity] 0]
    set output [lindex [get_property [get_pins "[escape $gate]/GCLK"] activity] 0]
    dict set enable_ratio $window $gate [expr {$input > 0 ? $output / $input : 0.0}]
  }
  foreach cell [get_cells *] {
    set name [clean [get_full_name $cell]]
    if {![dict exists $classes $name]} {
      fail "cell $name is in the timer but not in the database"
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    dict set results $window $name [list $internal $switching $leakage $total]
  }
}

# Sums
proc add {dict_name key values} {
  upvar $dict_name sums
  if {![dict exists $sums $key]} {
    dict set sums $key {0.0 0.0 0.0 0.0 0}
  }
  set old [dict get $sums $key]
  dict set sums $key [list {*}[lmap a [lrange $old 0 3] b $values { expr {$a + $b} }] [expr {[lindex $old 4] + 1}]]
}
set sums [dict create]
foreach window {full idle} {
  dict for {name power} [dict get $results $window] {
    set class [dict get $classes $name]
    add sums "$window|$class" $power
    if {[dict exists $units $name]} {
      add sums "$window|[lindex [split $class] 0] [dict get $units $name]" $power
    }
    if {![string match macro* $class]} {
      add sums "$window|vt [dict get $vts $name]" $power
      add sums "$window|std" $power
    }
    # Register and macro clock pins: their share of the driving clock cell's switching
    if {[dict exists $pin_share $name]} {
      set switching [lindex $power 1]
      add sums "$window|clock sink pins" [list 0.0 [expr {$switching * [dict get $pin_share $name]}] 0.0 \
        [expr {$switching * [dict get $pin_share $name]}]]
    }
  }
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
proc figure {window key {index 3}} {
  global sums
  if {![dict exists $sums "$window|$key"]} {
    return 0.0
  }
  return [lindex [dict get $sums "$window|$key"] $index]
}
proc count {key} {
  global sums
  if {![dict exists $sums "full|$key"]} {
    return 0
  }
  return [lindex [dict get $sums "full|$key"] 4]
}

set report [open $report_file w]
puts $report "tau_engine power by part at TT (0.7 V, 25 C), in mW"
puts $report "database    $odb"
puts $report "parasitics  $parasitics"
puts $report "activity    [dict get $activity_files full] (full load), [dict get $activity_files idle] (idle)"
puts $report ""
set line_format "  %-34s %6s %9s %9s %9s %9s %9s"
puts $report [format $line_format part cells "full" "int" "sw" "leak" idle]
proc row {label key} {
  global report line_format
  puts $report [format $line_format $label [count $key] [mw [figure full $key]] [mw [figure full $key 0]] \
    [mw [figure full $key 1]] [mw [figure full $key 2]] [mw [figure idle $key]]]
}
puts $report "Clock network by stage (cell power: internal, switching of the net it drives, leakage)"
foreach stage {trunk balance mux group gate "gate clone" leaf} label {"root and trunk buffers" "balance and delay buffers" \
    "test clock mux" "free-running group buffers" "clock gates" "clock gate clones" "buffers below gates"} {
  row "  $label" "clock $stage"
}
set clock_full 0.0
set clock_idle 0.0
foreach stage {trunk balance mux group gate "gate clone" leaf} {
  set clock_full [expr {$clock_full + [figure full "clock $stage"]}]
  set clock_idle [expr {$clock_idle + [figure idle "clock $stage"]}]
}
puts $report [format "  %-34s %6s %9s %29s %9s" "  clock network" "" [mw $clock_full] "" [mw $clock_idle]]
puts $report [format "  %-34s %6s %9s %29s %9s" "  of it, register and macro clock pins" "" \
  [mw [figure full "clock sink pins"]] "(switching share)" [mw [figure idle "clock sink pins"]]]
puts $report "Registers (internal power is mostly the clock pin's)"
row "  behind clock gates" "register gated"
row "  free-running" "register free"
row "  off the clock tree" "register unclocked"
puts $report "Combinational logic by unit"
set logic_units [lsort [lmap key [dict keys $sums full|logic*] { string range $key [string length "full|logic "] end }]]
foreach unit $logic_units {
  if {$unit eq ""} continue
  row "  $unit" "logic $unit"
}
row "  combinational logic" logic
row "Hold delay cells" hold
row "Clock gates off the tree" "clock gate off tree"
row "Taps, ties, fill" other
row "Standard cells" std
puts $report "Standard cells by threshold voltage"
foreach vt {LVT SLVT other} {
  row "  $vt" "vt $vt"
}
puts $report "Registers by unit (full-load total)"
set register_units [lsort -unique [lmap key [dict keys $sums full|register*] { lindex [split $key] end }]]
foreach unit $register_units {
  if {$unit in {gated free unclocked}} continue
  row "  $unit" "register $unit"
}
puts $report "Clock gates by unit: registers behind them, and the share of clock edges that they pass"
puts $report "(mean over the gates weighted by their registers, from the activity of CLK and GCLK)"
puts $report [format "  %-34s %6s %9s %9s %9s" unit gates registers "full" idle]
set by_unit [dict create]
dict for {gate count} $gate_registers {
  set unit [expr {[regexp {^(u_[^./]+)[./]} $gate -> unit] ? $unit : "top"}]
  dict lappend by_unit $unit [list $count [dict get $enable_ratio full $gate] [dict get $enable_ratio idle $gate]]
}
foreach unit [lsort [dict keys $by_unit]] {
  set entries [dict get $by_unit $unit]
  set registers [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]]
  set full [expr {[tcl::mathop::+ {*}[lmap entry $entries { expr {[lindex $entry 0] * [lindex $entry 1]} }]] / $registers}]
  set idle [expr {[tcl::mathop::+ {*}[lmap entry $entries { expr {[lindex $entry 0] * [lindex $entry 2]} }]] / $registers}]
  puts $report [format "  %-34s %6d %9d %8.1f%% %8.1f%%" $unit [llength $entries] $registers [expr {100 * $full}] [expr {100 * $idle}]]
}
puts $report "Macros (estimates on abstract models)"
foreach macro $macros {
  row "  $macro" "macro $macro"
}
close $report
puts [exec cat $report_file]

if {$tsv_file ne "none"} {
  set tsv [open $tsv_file w]
  puts $tsv "cell\tmaster\tclass\tunit\tvt\tfull_mw\tidle_mw\tfull_leak_mw"
  dict for {name power} [dict get $results full] {
    puts $tsv [format "%s\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f" $name [dict get $masters $name] [dict get $classes $name] \
      [expr {[dict exists $units $name] ? [dict get $units $name] : "-"}] [dict get $vts $name] \
      [expr {[lindex $power 3] * 1e3}] [expr {[lindex [dict get $results idle $name] 3] * 1e3}] [expr {[lindex $power 2] * 1e3}]]
  }
  close $tsv
}
puts "POWER BREAKDOWN DONE"
