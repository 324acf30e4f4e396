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
  set means [dict create]
  foreach clock {core_clk pclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  # The pclk flops' mean includes pclk itself, which reaches no register
  # before the mux, so the mux-to-register delay is that mean
  set target [expr {[dict get $means core_clk] - [dict get $means pclk]}]

  set best_net [[[ord::get_db_block] findBTerm core_clk] getNet]
  set best_error [expr {abs($target)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ![on_free_core_clock_tree $net]} continue
    set error [expr {abs([get_property [sta_pin $output] arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  $iterm connect $best_net
  utl::info FLW 55 [format "test clock mux taps core_clk at %s, %.1f ps from the %.1f ps aimed at" \
    [$best_net getName] $best_error $target]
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
