# Shared steps of the OpenROAD stages

set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  # Timing groups on output pins of a few kit cells, and the macro views read twice
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  # The macros have one typical view, read into both corners
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc load_checkpoint {odb} {
  read_libraries
  read_db $odb
  foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
  read_constraints
  set_parasitics_model
}

# Routed parasitics for both corners. Read once without a corner, the
# SPEF left the fast corner on other parasitics: on full-08's final database
# the worst slew at the fast corner read 271.7 ps, where sign-off (one
# corner a session) and a read for each corner give 319.6 ps.
proc read_routed_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Hold repair may take the kit's delay cells, which the dont-use list bars
# from every other repair because they are slow and weak
proc repair_hold {margin} {
  set delay_cells [get_lib_cells -quiet [lmap name $::env(HOLD_CELLS) { string cat */ $name }]]
  if {[llength $delay_cells] == 0} {
    utl::error FLW 3 "no hold delay cell among $::env(HOLD_CELLS)"
  }
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_utilization $::env(REPAIR_MAX_UTILIZATION) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
  set_dont_use $delay_cells
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  downsize_hold_cells $added $margin
}

# The repair takes one delay cell for every insertion, the one with the most
# delay for its area (HB4), where most paths need a few picoseconds. Each
# new delay cell goes down to the shortest of HOLD_CELLS (listed shortest
# first) that keeps the hold slack through it at the margin; a shorter cell
# only shortens the paths through it, so setup can only gain.
proc downsize_hold_cells {insts margin} {
  set names $::env(HOLD_CELLS)
  set resized 0
  set counts [dict create]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $names $master]
    if {$index < 0} continue
    set pin [get_pins [$inst getName]/Y]
    set chosen $master
    for {set i 0} {$i < $index} {incr i} {
      replace_cell [$inst getName] [lindex $names $i]
      if {[get_property $pin slack_min] >= $margin} {
        set chosen [lindex $names $i]
        break
      }
    }
    if {$chosen ne $master} {
      incr resized
    } elseif {[[$inst getMaster] getName] ne $master} {
      replace_cell [$inst getName] $master
    }
    dict incr counts $chosen
  }
  set summary [join [lmap {name count} $counts { string cat $name " " $count }] ", "]
  utl::info FLW 159 "[llength $insts] new delay cells, $resized made shorter: $summary"
}

# Placed cells that touch one of the given cells in its row
proc abutting_cells {cells} {
  set block [ord::get_db_block]
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      dict lappend grid $x,[expr {[$box yMin] / $bin}] $inst
    }
  }
  set given [dict create]
  foreach inst $cells {
    dict set given $inst 1
  }
  set found [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set y [$box yMin]
    for {set x [expr {([$box xMin] - 1) / $bin}]} {$x <= ([$box xMax] + 1) / $bin} {incr x} {
      if {![dict exists $grid $x,[expr {$y / $bin}]]} continue
      foreach other [dict get $grid $x,[expr {$y / $bin}]] {
        set other_box [$other getBBox]
        if {[$other_box yMin] != $y || [dict exists $given $other]} continue
        if {[$other_box xMax] == [$box xMin] || [$other_box xMin] == [$box xMax]} {
          dict set found $other 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Removes a net that drives nothing, with its single-output drivers, and so
# on back through their inputs. The timer's commands delete them, so that
# its graph keeps no pin of theirs (odb's destroy left one, and repair_design
# then crashed).
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
    set outputs [lsearch -all [lmap pin [$driver getITerms] { $pin isOutputSignal }] 1]
    if {[llength $outputs] != 1} return
    lappend drivers $driver
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    delete_instance [$driver getName]
  }
  delete_net [$net getName]
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# Removes every buffer, inverter and tie cell whose output drives nothing,
# with what then drives nothing in turn (remove_unloaded), and returns how
# many cells went. Run it before the resizer's first command in a session:
# deleted in the clock-tree session after the tree's repair, such cells
# crashed the next repair_design.
proc remove_unloaded_cells {} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV|HB|TIE)} [[$inst getMaster] getName]]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} continue
    set net [[lindex $outputs 0] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      lappend names [$net getName]
    }
  }
  foreach name $names {
    remove_unloaded [$block findNet $name]
  }
  return [expr {$before - [llength [$block getInsts]]}]
}

proc set_parasitics_model {} {
  source $::env(RC_TCL)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# SDC warnings are errors here, because a name that matches nothing
# silently drops its constraint
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FUNC)
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $output]
  if {[llength $warnings] > 0} {
    utl::error FLW 2 "$sdc does not read clean:\n[join $warnings \n]"
  }
  if {$sdc eq $::env(SDC_FUNC)} {
    check_constraints
  }
}

proc check_constraints {} {
  set sdc_copy [file join $::report_dir constraints_as_read.sdc]
  write_sdc -no_timestamp $sdc_copy
  set file [open $sdc_copy]
  set lines [split [string map [list "\\\n" " "] [read $file]] \n]
  close $file

  # Inputs that only a set_max_delay bounds, as sign-off accepts for the
  # asynchronous resets, and the endpoints that they reach
  set bounded_inputs {}
  foreach line $lines {
    if {[regexp {^set_max_delay .*-from \[get_ports \{?([^\]\}]+)\}?\]} $line -> ports]} {
      lappend bounded_inputs {*}$ports
    }
  }

  # The APB registers also see core_clk through the test clock mux, because
  # the clock search passes the mux whatever test_mode holds. The SDC holds
  # test_mode, so only pclk times them.
  set pclk_pins [dict create]
  if {[llength [get_clocks -quiet pclk]] > 0} {
    foreach pin [all_registers -clock pclk -clock_pins] {
      dict set pclk_pins [get_full_name $pin] 1
    }
  }

  # Every endpoint constrained, every register clocked. Between the scan swap
  # and the stitch, scan inputs without a net are allowed too.
  utl::redirectStringBegin
  set clean [sta::check_setup_cmd check_setup {-verbose}]
  set output [utl::redirectStringEnd]
  if {!$clean} {
    set problems {}
    set unstitched 0
    set accepted 0
    set spares 0
    set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
    set section ""
    foreach line [split $output \n] {
      if {[regexp {^Warning: (.*)$} $line -> section]} continue
      if {![regexp {^\s+(\S+)$} $line -> name]} {
        if {[string trim $line] ne ""} {
          lappend problems $line
        }
        continue
      }
      if {[regexp {multiple clocks} $section] && [dict exists $pclk_pins $name]} {
        incr accepted
      } elseif {$exclude ne "" && [regexp {unclocked} $section] && [string match $exclude/CLK $name]} {
        # a spare flop's clock pin is tied low
        incr spares
      } elseif {[regexp {missing set_input_delay} $section] && $name in $bounded_inputs} {
        incr accepted
      } elseif {[regexp {unconstrained endpoints} $section] && [bounded_endpoint $name $bounded_inputs]} {
        incr accepted
      } elseif {[info exists ::scan_unstitched] && [regexp {unconstrained endpoints} $section]
          && [regexp {/SI$} $name]} {
        incr unstitched
      } else {
        lappend problems "$section $name"
      }
    }
    if {$unstitched > 0 && $unstitched != [floating_scan_inputs]} {
      lappend problems "$unstitched unconstrained scan inputs, but [floating_scan_inputs] without a net"
    }
    if {[llength $problems] > 0} {
      utl::error FLW 3 "check_setup is not clean:\n[join [lrange $problems 0 49] \n]"
    }
    utl::info FLW 5 "check_setup clean apart from $unstitched scan inputs awaiting the stitch,\
      $accepted reset inputs, their endpoints and APB clock pins that the SDC covers,\
      and $spares spare flops' clock pins tied low"
  }

  # Derates as written back by the timer: 5% on cells and nets, 10% on the macros
  set missing {}
  foreach side {early late} bound {0.95 1.05} {
    foreach kind {cell_delay net_delay} {
      if {![derate_covers $lines $side $kind $bound {}]} {
        lappend missing "$side $kind $bound"
      }
    }
    set macro_bound [expr {$side eq "early" ? 0.90 : 1.10}]
    foreach macro $::env(MACROS) {
      if {![derate_covers $lines $side cell_delay $macro_bound $macro]} {
        lappend missing "$side cell_delay $macro_bound on $macro"
      }
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 4 "timing derates missing or too small: [join $missing {, }]"
  }
}

proc bounded_endpoint {pin_name inputs} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    return 0
  }
  foreach port $inputs {
    if {[llength [find_timing_paths -from [get_ports $port] -to $pin -path_delay max]] > 0} {
      return 1
    }
  }
  return 0
}

proc derate_covers {lines side kind bound object} {
  foreach line $lines {
    if {![regexp {^set_timing_derate\s+(.*)$} $line -> arguments]} continue
    if {![regexp -- "-$side\\M" $arguments]} continue
    if {[regexp {\-(rise|fall|clock|data)\M} $arguments]} continue
    set kinds [regexp -all -inline {cell_delay|net_delay|cell_check} $arguments]
    if {[llength $kinds] > 0 && [lsearch -exact $kinds $kind] < 0} continue
    if {![regexp {\s([0-9.]+)(\s+\[|\s*$)} $arguments -> value]} continue
    set targets [regexp -inline {\[.*\]} $arguments]
    if {$object eq "" && $targets ne ""} continue
    if {$object ne "" && $targets ne "" && ![string match "*/$object\}*" $targets]} continue
    if {$side eq "early" && $value <= $bound + 1e-6} { return 1 }
    if {$side eq "late" && $value >= $bound - 1e-6} { return 1 }
  }
  return 0
}

# Timing at the slow corner, area and cell counts of one stage
proc report_stage {stage} {
  set file [file join $::report_dir $stage.rpt]
  set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set total_setup [expr {[sta::total_negative_slack_cmd max] * 1e12}]

  set logic_cells 0
  set logic_area 0.0
  set macro_area 0.0
  set flops 0
  set slvt 0
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] ne "CORE"} continue
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[regexp {^(SDFH|DFFHQN)} $name]} { incr flops }
    regsub {x[0-9p]+(DC)?_ASAP7_75t_[A-Z]+$} $name {} family
    dict incr counts $family
  }

  set report [open $file w]
  puts $report "stage $stage"
  puts $report [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" \
    [expr {min($worst_setup, 0)}] $total_setup]
  puts $report [format "worst setup slack %.1f ps" $worst_setup]
  puts $report [format "standard cells %d, %.1f um2 (taps, fill and macros excluded)" $logic_cells $logic_area]
  puts $report [format "flops %d, SLVT cells %d (%.1f%%)" $flops $slvt [expr {100.0 * $slvt / max($logic_cells, 1)}]]
  puts $report [format "macro area %.1f um2" $macro_area]
  set core [[ord::get_db_block] getCoreArea]
  if {[$core dx] > 0} {
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    puts $report [format "core %.2f x %.2f um, utilization %.1f%% (cells and macros over core)" \
      [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}] [expr {100.0 * ($logic_area + $macro_area) / $core_area}]]
  }
  puts $report ""
  puts $report "cells by family"
  foreach family [lsort [dict keys $counts]] {
    puts $report [format "  %-12s %6d" $family [dict get $counts $family]]
  }
  puts $report ""
  puts $report "worst endpoints (slow corner) and their units"
  puts $report [format "  %9s  %-24s %-24s %s" slack_ps from_unit to_unit endpoint]
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    lappend worst [list [expr {[$path_end slack] * 1e12}] [get_full_name [[[$path_end path] start_path] pin]] \
      [get_full_name [$path_end pin]]]
  }
  foreach entry [lrange [lsort -real -index 0 $worst] 0 29] {
    lassign $entry slack start_pin end_pin
    puts $report [format "  %9.1f  %-24s %-24s %s" $slack [unit_of $start_pin] [unit_of $end_pin] $end_pin]
  }
  close $report

  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > [file join $::report_dir $stage.paths.rpt]
  puts [exec cat $file]
}

proc unit_of {pin} {
  if {[regexp {^([^./]+)\.} $pin -> unit]} {
    return $unit
  }
  return top
}

# Macros inside the core, unrotated, on the grid and with every signal pin on
# an M4 track that an M5 track crosses
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set m4 [$tech findLayer M4]
  set m5 [$tech findLayer M5]
  set m4_tracks [dict create]
  foreach y [[$block findTrackGrid $m4] getGridY] { dict set m4_tracks $y 1 }
  set m5_grid [[$block findTrackGrid $m5] getGridX]
  set errors {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend errors "$name is rotated ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend errors "$name is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set center_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {![dict exists $m4_tracks $center_y]} {
        lappend errors "[$iterm getName] is off the M4 tracks"
        break
      }
      set crossed 0
      foreach track $m5_grid {
        if {$track >= [$pin xMin] && $track <= [$pin xMax]} {
          set crossed 1
          break
        }
      }
      if {!$crossed} {
        lappend errors "[$iterm getName] is crossed by no M5 track"
        break
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
        lappend errors "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $errors] > 0} {
    utl::error FLW 20 "illegal macro placement:\n[join $errors \n]"
  }
  utl::info FLW 21 "[llength $macros] macros legal: inside the core, unrotated, on grid and on track"
}

# Every supply pin on its net and, once cells sit in rows, each supply net
# one connected grid
proc check_supplies {{grid 1}} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected] > 0} {
    utl::error FLW 30 "[llength $unconnected] supply pins are not on their net: [lrange $unconnected 0 19]"
  }

  if {!$grid} return

  # The platform gives M8 and M9 no resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $::report_dir check_power_grid_$net.rpt]
  }
}

proc floating_scan_inputs {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      incr count
    }
  }
  return $count
}

proc scan_port {bus index} {
  set bterm [[ord::get_db_block] findBTerm "$bus\[$index\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 43 "port $bus\[$index\] not found"
  }
  return $bterm
}

# The first register of tau_sync samples an asynchronous input
proc is_sync_first_stage {name} {
  return [regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?_reg$} $name]
}

# A flop is on core_clk when its clock pin traces back through buffers and
# clock gates to the core_clk port, and not through the test clock mux
proc on_core_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# Trace every chain back from scan_out through buffers and inverters, and
# hold the result to the scan targets
proc check_scan_chains {stage} {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set scan_flops 0
  set left_out 0
  set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # Spare flops (SCAN_EXCLUDE, set in the spare base and its metal
    # revision only) belong to no chain
    if {$exclude ne "" && [string match $exclude [$inst getName]]} {
      incr left_out
    } else {
      incr scan_flops
    }
  }
  if {$exclude ne ""} {
    utl::info FLW 45 "$left_out scan flops named $exclude left out of the chain check"
  }

  set errors {}
  set seen [dict create]
  set lengths {}
  set table [open [file join $::report_dir $stage.scan_chains.tsv] w]
  puts $table "chain\tposition\tinstance"
  set summary {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[scan_port scan_out $chain] getNet]
    set members {}
    set inversions 0
    set steps 0
    while {1} {
      if {$net eq "NULL"} {
        lappend errors "chain $chain is open"
        break
      }
      if {[lsearch -exact [$net getBTerms] [scan_port scan_in $chain]] >= 0} break
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "" || [incr steps] > 2 * $scan_flops + 1000} {
        lappend errors "chain $chain stops at net [$net getName]"
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[dict exists $seen $inst]} {
          lappend errors "[$inst getName] is in chains [dict get $seen $inst] and $chain"
        }
        dict set seen $inst $chain
        lappend members [$inst getName]
        incr inversions
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        if {[string match INV* $master]} { incr inversions }
        set net [[$inst findITerm A] getNet]
      } else {
        lappend errors "chain $chain passes through [$inst getName] ($master)"
        break
      }
    }
    set last [[ord::get_db_block] findInst [lindex $members 0]]
    if {[llength $members] > 0 && [is_sync_first_stage [lindex $members 0]]} {
      lappend errors "chain $chain ends on synchronizer first stage [lindex $members 0]"
    } elseif {[llength $members] > 0 && ![on_core_clock $last]} {
      lappend errors "chain $chain ends on [lindex $members 0], which is not on core_clk"
    }
    set members [lreverse $members]
    set position 0
    foreach member $members {
      puts $table "$chain\t$position\t$member"
      incr position
    }
    lappend lengths [llength $members]
    lappend summary [format "chain %d: %d flops, %s from scan_in to scan_out" $chain [llength $members] \
      [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
  }
  close $table

  if {[dict size $seen] != $scan_flops} {
    lappend errors "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are in no chain"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / max($longest, 1)}]
  if {$spread > $::env(SCAN_BALANCE_PCT)} {
    lappend errors [format "chains differ by %.1f%%, more than %s%%" $spread $::env(SCAN_BALANCE_PCT)]
  }
  set report [open [file join $::report_dir $stage.scan.rpt] w]
  puts $report [join $summary \n]
  puts $report [format "longest %d, shortest %d, spread %.2f%%" $longest $shortest $spread]
  close $report
  puts [exec cat [file join $::report_dir $stage.scan.rpt]]
  if {[llength $errors] > 0} {
    utl::error FLW 42 "scan chains fail:\n[join [lrange $errors 0 19] \n]"
  }
}

# Ports that the SDC holds constant, as {port value} pairs
proc constant_ports {} {
  set file [open [file join $::report_dir constraints_as_read.sdc]]
  set constants {}
  foreach line [split [read $file] \n] {
    if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports \{?([^\]\}]+)\}?\]} $line -> value ports]} {
      foreach port $ports {
        lappend constants $port $value
      }
    }
  }
  close $file
  return $constants
}
