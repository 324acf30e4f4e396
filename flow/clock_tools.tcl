# Clock tree and hold reports, and the SRAM clock lead
source flow/clock_groups.tcl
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
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack]
    # The worst path of this corner alone, also where none misses
    set worst_path [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $worst_path] == 0} {
      utl::error FLW 143 "no hold path at the $corner corner"
    }
    set worst [expr {[[lindex $worst_path 0] slack] * 1e12}]
    puts $report [format "hold %-4s worst %.1f ps, %d endpoints below zero (first 1000 counted)" $corner $worst [llength $ends]]
  }
  close $report
  report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $::report_dir $stage.hold_paths.rpt]
  puts [exec cat [file join $::report_dir $stage.hold.rpt]]
}

# Every core_clk clock gate on one master. The kit's ICGx2, which synthesis
# maps, took about 88 ps to drive an SRAM's clock pin (25 fF) and 29 to 49
# ps to drive a subtree's first buffer.
proc size_clock_gates {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 151 "no master $master_name"
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getMaster] eq $master} continue
    if {![on_core_clock $inst]} continue
    $inst swapMaster $master
    incr count
  }
  utl::info FLW 152 "$count clock gates now $master_name"
}

# Lead of the SRAM clock pins over the core_clk registers' mean (ps)
proc macro_clock_lead {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [sta_pin [$inst findITerm clk]]
    }
  }
  return [expr {[mean_arrival [core_register_clock_pins]] - [mean_arrival $macros]}]
}

# Clock pins of the core_clk registers, without the macros and the pclk
# flops that the search reaches through the test clock mux
proc core_register_clock_pins {} {
  set pclk_pins [dict create]
  foreach pin [all_registers -clock pclk -clock_pins] {
    dict set pclk_pins [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[dict exists $pclk_pins [get_full_name $pin]]} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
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
# that is neither a register, a clock gate, a free-running clock buffer nor a
# macro
proc test_mux_clock_input {} {
  set net [[[ord::get_db_block] findBTerm core_clk] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|BUF)} [$master getName]] || [$iterm isOutputSignal]} continue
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

# Register clock pins of core_clk by branch: the gate (clones together) or
# free-running buffer above them. Prints the branch means, their spread and
# the skew, on the late arrival at the slow corner (with both corners
# loaded, the early arrival is the fast corner's).
proc report_clock_branches {stage} {
  set pclk_pins [dict create]
  foreach pin [all_registers -clock pclk -clock_pins] {
    dict set pclk_pins [get_full_name $pin] 1
  }
  set branches [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $pclk_pins $name]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set branch free
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        regsub {_clone[0-9]+$} [[$driver getInst] getName] {} branch
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL"} break
    }
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "reg"}]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend branches "$kind $branch" $arrival
  }
  set report [open [file join $::report_dir $stage.branches.rpt] w]
  set all {}
  set means {}
  set sram_means {}
  dict for {key arrivals} $branches {
    lassign $key kind branch
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$kind eq "reg"} {
      lappend all {*}$arrivals
      lappend means $mean
    } else {
      lappend sram_means $mean
    }
    puts $report [format "%-4s %-56s %5d %7.1f %7.1f %7.1f" $kind $branch [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }
  set reg_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set summary [format "%s: registers %d, mean %.1f ps, skew %.1f ps; %d branch means from %.1f to %.1f ps (%.1f apart); SRAM pins mean %.1f ps, %.1f ps ahead" \
    $stage [llength $all] $reg_mean [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] \
    [expr {[tcl::mathop::+ 0.0 {*}$sram_means] / max(1, [llength $sram_means])}] \
    [expr {$reg_mean - [tcl::mathop::+ 0.0 {*}$sram_means] / max(1, [llength $sram_means])}]]
  puts $report $summary
  close $report
  puts $summary
}


# Clock group roots after the tree: the clock gates and the free-running
# clock buffers whose clock output reaches registers through clock buffers
# alone. Returns a dict from each root to the register clock pins below it.
proc clock_group_sinks {} {
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set out [$inst findITerm GCLK]
    } elseif {[string match free_clock_root_* [$inst getName]]} {
      set out [$inst findITerm Y]
    } else {
      continue
    }
    set sinks {}
    set nets [list [$out getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      foreach iterm [net_loads $net] {
        set load [[$iterm getInst] getMaster]
        if {[regexp {^(SDFH|DFF)} [$load getName]]} {
          lappend sinks $iterm
        } elseif {[string match BUF* [$load getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {[llength $sinks] > 0} {
      dict set roots $inst $sinks
    }
  }
  return $roots
}

proc root_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# The clock tree a root hangs on: core_clk, or the APB clock behind the
# test clock mux
proc root_clock {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [expr {[on_core_clock $inst] ? "core_clk" : "apb"}]
  }
  return [expr {[on_free_core_clock_tree [[root_input $inst] getNet]] ? "core_clk" : "apb"}]
}

# Balance the clock groups of each clock on their mean late arrival at the
# slow corner.
# The tree is built without the builder's latency balancing, which padded
# every branch up to the slowest with delay buffers on the trunk (full-05:
# 77 ps of the 345 ps mean, and the branch means still 102 ps apart). The
# target is the given percentile of the group means, weighted by registers;
# a group that is earlier than the target by more than the tolerance gets a
# clock buffer in front of its clock input, one a pass. A buffer adds about
# its own delay, so the tolerance is about half of it.
proc balance_clock_groups {percentile tolerance buffer passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_cell [lindex [get_lib_cells -quiet */$buffer] 0]
  if {$buffer_cell eq ""} {
    utl::error FLW 147 "no lib cell $buffer"
  }
  set inserted 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set means [dict create]
    set weighted [dict create]
    dict for {root sinks} [clock_group_sinks] {
      set mean [mean_arrival [lmap iterm $sinks { sta_pin $iterm }]]
      dict set means $root $mean
      dict set clock_of $root [root_clock $root]
      dict lappend weighted [dict get $clock_of $root] [list $mean [llength $sinks]]
    }
    # Each clock's target is set once, on the tree as built
    if {$pass == 1} {
      set targets [dict create]
      dict for {clock entries} $weighted {
        set total [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]]
        set count 0
        foreach entry [lsort -real -index 0 $entries] {
          incr count [lindex $entry 1]
          if {100 * $count >= $percentile * $total} {
            dict set targets $clock [lindex $entry 0]
            break
          }
        }
      }
      set target [dict get $targets core_clk]
    }
    set early 0
    set late 0
    dict for {root mean} $means {
      set error [expr {$mean - [dict get $targets [dict get $clock_of $root]]}]
      if {$error > $tolerance} {
        incr late
      } elseif {$error < -$tolerance} {
        incr early
        set input [root_input $root]
        lassign [iterm_center $input] x y
        insert_buffer -buffer_cell $buffer_cell -load_pins [sta_pin $input] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clock_balance_${pass}_[$root getId] -net_name clock_balance_net_${pass}_[$root getId]
      }
    }
    incr inserted $early
    utl::info FLW 148 [format "clock balance pass %d: core_clk target %.1f ps, %d groups, %d early (a buffer each) and %d late by more than %s ps" \
      $pass $target [dict size $means] $early $late $tolerance]
    if {$early == 0} break
    detailed_placement
    estimate_parasitics -placement
  }
  return $inserted
}

# Leaf level of the core_clk and APB trees, built here instead of by the
# tree builder. The builder gives every buffer of a tree its root buffer's
# master, so in full-08 each clock gate drove a BUFx16f subtree root and
# 1,137 BUFx16f (SLVT) buffers below the gates took 4.2 mW of the 5.19 mW
# clock network at TT (run record power-01). Here each clock group root (a
# clock gate, a clone, or a free-running clock buffer) drives its registers
# through one level of leaf buffers, one for each placement cluster of at
# most size registers within span (um), each placed at its registers'
# centroid. The SRAM clock pins stay on their gates. Returns the buffers.
proc build_leaf_level {buffer size span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    utl::error FLW 160 "no master $buffer"
  }
  set span [expr {round($span * [$block getDbUnitsPerMicron])}]
  set buffers {}
  set roots 0
  foreach root [[ord::get_db_block] getInsts] {
    set root_master [[$root getMaster] getName]
    if {[string match ICG* $root_master]} {
      set out [[$root findITerm GCLK] getNet]
    } elseif {[string match free_clock_root_* [$root getName]]} {
      set out [[$root findITerm Y] getNet]
    } else {
      continue
    }
    if {$out eq "NULL"} continue
    set registers {}
    foreach iterm [net_loads $out] {
      if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] == 0} continue
    incr roots
    set index 0
    foreach group [split_by_location $registers $size $span] {
      set name "clock_leaf_[$root getId]_$index"
      lappend buffers [buffer_group $master $name "${name}_net" $out $group]
      incr index
    }
  }
  utl::info FLW 161 "[llength $buffers] leaf clock buffers below $roots clock group roots"
  return $buffers
}

# Each leaf buffer on the smallest master whose drive suits its net's load:
# masters is a list of master and the most load (fF) it is given, in rising
# order. The load is read from the timer (pins and estimated wire). The
# clocks are propagated meanwhile: on ideal clock nets the estimate gives
# no wire, and every leaf net read under 10 fF.
proc size_leaf_buffers {buffers masters} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set scene [sta::cmd_scene]
  set counts [dict create]
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    set load [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e15}]
    set chosen [lindex $masters end-1]
    foreach {name limit} $masters {
      if {$load <= $limit} {
        set chosen $name
        break
      }
    }
    if {[[$inst getMaster] getName] ne $chosen} {
      set new [[ord::get_db] findMaster $chosen]
      if {$new eq "NULL"} {
        utl::error FLW 162 "no master $chosen"
      }
      $inst swapMaster $new
    }
    dict incr counts $chosen
  }
  unset_propagated_clock [all_clocks]
  utl::info FLW 163 "leaf clock buffers by master: $counts"
}

# Nets from the clock ports down to the clock group roots: the nets that the
# tree builder builds
proc trunk_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {core_clk pclk} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [lsearch -exact $nets [$net getName]] >= 0} continue
      lappend nets [$net getName]
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        # Roots, registers and macros end the trunk; the test clock mux is passed
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^(ICG|SDFH|DFF|DLL|BUF|INV|CKINV)} $master]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}
