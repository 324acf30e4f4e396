# Clock tree and hold reports, and the SRAM clock lead
# Clock arrival at every register and macro clock pin, by clock and kind, at
# the slow corner (latest) and the fast corner (earliest)
proc report_clock_latencies {stage} {
  set report [open [file join $::report_dir $stage.clock.rpt] w]
  puts $report [format "%-9s %-9s %7s %9s %9s %9s %9s" clock kind pins min_ps mean_ps max_ps spread_ps]
  # The search also reaches the pclk flops from core_clk through the test
  # clock mux, which the mode's case analysis holds on pclk
  set pclk_pins [dict create]
  foreach pin [all_registers -clock pclk -clock_pins] {
    dict set pclk_pins [get_full_name $pin] 1
  }
  foreach clock {core_clk pclk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {$clock eq "core_clk" && [dict exists $pclk_pins [get_full_name $pin]]} continue
      if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACROS)} {
        lappend macros $pin
      } else {
        lappend registers $pin
      }
    }
    foreach kind {registers macros} {
      set pins [set $kind]
      if {[llength $pins] == 0} continue
      set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
      set sum [tcl::mathop::+ {*}$arrivals]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts $report [format "%-9s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $pins] \
        $low [expr {$sum / [llength $pins]}] $high [expr {$high - $low}]]
    }
  }
  close $report
  puts [exec cat [file join $::report_dir $stage.clock.rpt]]
}

# Worst hold slack at each corner and the count of hold misses
proc report_hold {stage} {
  set report [open [file join $::report_dir $stage.hold.rpt] w]
  foreach corner {slow fast} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    set worst [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : [sta::worst_slack_cmd min] * 1e12}]
    puts $report [format "hold %-4s worst %.1f ps, %d endpoints below zero (first 1000 counted)" $corner $worst [llength $ends]]
  }
  close $report
  report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $::report_dir $stage.hold_paths.rpt]
  puts [exec cat [file join $::report_dir $stage.hold.rpt]]
}

# Move each SRAM wrapper's clock gate up the tree, to the clock net whose
# arrival is nearest to the gate's own arrival less the lead
proc advance_macro_clocks {lead} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL"} {
      utl::error FLW 50 "[$inst getName] has no clock pin"
    }
    set gate [net_driver [$clock_pin getNet]]
    while {$gate ne "" && [string match BUF* [[[$gate getInst] getMaster] getName]]} {
      set gate [net_driver [[[$gate getInst] findITerm A] getNet]]
    }
    if {$gate eq "" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
      utl::error FLW 51 "[$inst getName] is not clocked through a clock gate"
    }
    set gate_clock [[$gate getInst] findITerm CLK]
    set arrival [get_property [sta_pin $gate_clock] arrival_max_rise]
    set target [expr {$arrival - $lead}]

    # Candidates up the buffer chain; an inverter ends the walk, to keep the polarity
    set best_net [$gate_clock getNet]
    set best_error [expr {abs($arrival - $target)}]
    set driver [net_driver $best_net]
    while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set error [expr {abs([get_property [sta_pin $input] arrival_max_rise] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best_net [$input getNet]
      }
      set driver [net_driver [$input getNet]]
    }
    if {$best_net ne [$gate_clock getNet]} {
      $gate_clock disconnect
      $gate_clock connect $best_net
      incr moved
    }
  }
  utl::info FLW 52 "$moved SRAM clock gates moved up the clock tree"
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    utl::error FLW 53 "pin $name is not found in the timer"
  }
  return $pins
}

# The core_clk input of the test clock mux: the one load of the core_clk port
# that is neither a register, a clock gate nor a macro
proc test_mux_clock_input {} {
  set net [[[ord::get_db_block] findBTerm core_clk] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]} continue
    lappend found $iterm
  }
  if {[llength $found] != 1} {
    utl::error FLW 54 "expected one test clock mux input on core_clk, found [llength $found]"
  }
  return [lindex $found 0]
}

# Hang the test clock mux on the core_clk tree where the pclk flops, clocked
# through it in shift mode, arrive with the core_clk registers
proc attach_test_mux_clock {iterm} {
  set pclk_pins [all_registers -clock pclk -clock_pins]
  set core_mean [mean_arrival [all_registers -clock core_clk -clock_pins]]
  # The pclk flops' mean includes pclk itself, which reaches no register
  # before the mux, so the mux-to-register delay is that mean
  set target [expr {$core_mean - [mean_arrival $pclk_pins]}]
  lassign [nearest_tap $target] net error
  $iterm connect $net
  utl::info FLW 55 [format "test clock mux taps core_clk at %s, %.1f ps from the %.1f ps aimed at" \
    [$net getName] $error $target]

  retune_test_mux_clock
}

# pclk enters the mux on a shorter arc than core_clk, so the tap is corrected
# by the pclk flops' arrival with the mux switched to core_clk. Functional
# timing doesn't see the tap, since test_mode holds the mux on pclk there.
# Returns the nets whose loads changed.
proc retune_test_mux_clock {} {
  set iterm [attached_test_mux_input]
  set old_net [$iterm getNet]
  set pclk_pins [all_registers -clock pclk -clock_pins]
  set core_mean [mean_arrival [all_registers -clock core_clk -clock_pins]]
  set_case_analysis 1 [get_ports test_mode]
  set shift_error [expr {[mean_arrival $pclk_pins] - $core_mean}]
  set_case_analysis 0 [get_ports test_mode]

  set target [expr {[tap_arrival $old_net] - $shift_error}]
  lassign [nearest_tap $target] net error
  utl::info FLW 56 [format "shift mode puts the pclk flops %.1f ps from the core_clk registers; tap %s, %.1f ps from the %.1f ps aimed at" \
    $shift_error [$net getName] $error $target]
  if {$net eq $old_net} {
    return {}
  }
  $iterm disconnect
  $iterm connect $net
  return [list $old_net $net]
}

# The test clock mux input once it hangs on the tree: the one load of the
# free-running core_clk tree that is neither a buffer, a register, a clock
# gate nor a macro
proc attached_test_mux_input {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![on_free_core_clock_tree $net]} continue
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$load isBlock] || [regexp {^(BUF|INV|CKINV|SDFH|DFF|ICG)} [$load getName]]} continue
      lappend found $iterm
    }
  }
  foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
    set load [[$iterm getInst] getMaster]
    if {[$load isBlock] || [regexp {^(BUF|INV|CKINV|SDFH|DFF|ICG)} [$load getName]]} continue
    lappend found $iterm
  }
  if {[llength $found] != 1} {
    utl::error FLW 57 "expected one test clock mux input on the core_clk tree, found [llength $found]:\
      [lmap iterm $found { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName]) }]"
  }
  return [lindex $found 0]
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Arrival at a net of the free-running core_clk tree, at its driver
proc tap_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  return [get_property [sta_pin $driver] arrival_max_rise]
}

# The net of the free-running core_clk tree whose arrival is nearest a target
proc nearest_tap {target} {
  set best_net [[[ord::get_db_block] findBTerm core_clk] getNet]
  set best_error [expr {abs($target)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![on_free_core_clock_tree $net]} continue
    set error [expr {abs([tap_arrival $net] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  return [list $best_net $best_error]
}

# A net reached from the core_clk port through buffers alone
proc on_free_core_clock_tree {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} { return 1 }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# The port budgets take their reference register from the clock arrivals
# when the SDC is read, so it is read once the parasitics are in. Read
# before them, the ports' setup was up to 8 ps optimistic.
proc read_mode_constraints {mode shift_copy} {
  if {$mode ne "shift"} {
    read_constraints $::env(SDC_FUNC)
    return
  }
  # OpenSTA passes no clock through an ICG whose SE is held at 1, which left
  # all but the 380 free-running and APB clock pins untimed in shift mode and
  # moved the port budgets' reference register. This session's copy of the
  # shift SDC (written to shift_copy) holds the scan flops' SE pins at 1
  # instead of the port.
  set file [open $::env(SDC_SHIFT)]
  set text [read $file]
  close $file
  set port_case {set_case_analysis 1 [get_ports scan_enable]}
  if {[string first $port_case $text] < 0} {
    utl::error FLW 75 "$::env(SDC_SHIFT) no longer holds scan_enable with '$port_case'"
  }
  set pin_case {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]}
  set file [open $shift_copy w]
  puts -nonewline $file [string map [list $port_case $pin_case] $text]
  close $file
  read_constraints $shift_copy
}
