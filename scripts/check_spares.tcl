# Spare islands of the spare base held to the plan (make check-spares)

set failures 0

proc report {passed name detail} {
  if {$passed} {
    puts "PASS spares $name: $detail"
  } else {
    incr ::failures
    puts "FAIL spares $name: $detail"
  }
}

proc stop {detail} {
  puts "FAIL spares: $detail"
  puts "SPARES FAIL"
  exit 1
}

# Up to five names, unescaped, after a colon
proc first_few {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set shown [lmap name [lrange $names 0 4] { string map {\\ ""} $name }]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return ": [join $shown {, }]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Settings
foreach name {SPARE_MIX SPARE_REACH SPARE_PREFIX SPARE_TIE_FANOUT SPARE_ISLANDS SPARE_SHARE_MAX TIEHI TIELO} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set (run under make's spare settings)"
  }
}
set prefix $::env(SPARE_PREFIX)
set reach $::env(SPARE_REACH)
set tie_fanout $::env(SPARE_TIE_FANOUT)
lassign $::env(SPARE_ISLANDS) islands_min islands_max
set share_max_pct $::env(SPARE_SHARE_MAX)
set tiehi [lindex $::env(TIEHI) 0]
set tielo [lindex $::env(TIELO) 0]
set mix [dict create]
foreach pair $::env(SPARE_MIX) {
  if {![regexp {^([A-Za-z0-9_]+):([0-9]+)$} $pair -> master count]} {
    stop "SPARE_MIX entry '$pair' is not master:count"
  }
  dict set mix $master $count
}

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {$odb eq "" || ![file exists $odb]} {
  stop "no database '$odb' (ODB)"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares, tie drivers and the cells that need a spare in reach. A tie
# cell whose output net has loads is a tie driver; every other spare is free.
set spares {}
set flops {}
set tie_drivers [dict create]
set tie_nets [dict create]
set reach_cells {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr logic_cells
  }
  if {![string match $prefix* [$inst getName]]} {
    if {[$inst isPlaced]} {
      lappend reach_cells $inst
    }
    continue
  }
  lappend spares $inst
  if {[string match SDF* [$master getName]]} {
    lappend flops $inst
  }
  if {[$master getName] ni [list $tiehi $tielo]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        dict set tie_drivers [$inst getName] 1
        dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
        break
      }
    }
  }
}
if {[llength $spares] == 0} {
  stop "$odb has no cell named $prefix*"
}

# Reach: the spares in bins of the reach, so that every spare within reach
# of a cell lies in the cell's bin or one of its eight neighbours
set bins [dict create]
foreach inst $spares {
  lassign [centre $inst] x y
  dict lappend bins "[expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]" [list $x $y]
}
set worst 0.0
set worst_cell ""
set out_of_reach {}
foreach inst $reach_cells {
  lassign [centre $inst] x y
  set i [expr {int(floor($x / $reach))}]
  set j [expr {int(floor($y / $reach))}]
  set nearest 1e9
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key "[expr {$i + $di}] [expr {$j + $dj}]"
      if {![dict exists $bins $key]} continue
      foreach point [dict get $bins $key] {
        set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$d < $nearest} { set nearest $d }
      }
    }
  }
  if {$nearest > $reach} {
    set nearest 1e9
    foreach spare $spares {
      lassign [centre $spare] sx sy
      set d [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$d < $nearest} { set nearest $d }
    }
    lappend out_of_reach [format "%s (%.1f um)" [$inst getName] $nearest]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
report [expr {[llength $out_of_reach] == 0}] reach \
  [format "%d of %d placed standard cells beyond %s um of every spare, worst %.2f um at %s%s" \
    [llength $out_of_reach] [llength $reach_cells] $reach $worst [string map {\\ ""} $worst_cell] [first_few $out_of_reach]]

# Count
set island_cells [dict create]
foreach inst $spares {
  if {![regexp "^(${prefix}\[0-9\]+)_" [$inst getName] -> island]} {
    set island "no island"
  }
  dict lappend island_cells $island $inst
}
set islands [dict size $island_cells]
set share [expr {100.0 * [llength $spares] / $logic_cells}]
report [expr {$islands >= $islands_min && $islands <= $islands_max && $share <= $share_max_pct}] count \
  [format "%d islands (%d to %d), %d spare cells of %d logic cells, %.2f%% (at most %.1f%%), %d tie drivers, %d flops" \
    $islands $islands_min $islands_max [llength $spares] $logic_cells $share $share_max_pct \
    [dict size $tie_drivers] [llength $flops]]

# Mix: each island's free spares by master, all LVT and none of the xp or
# x1p class that the dont-use list bars, the hold repair's delay cell apart
set wrong_mix {}
dict for {island cells} $island_cells {
  set counts [dict create]
  foreach inst $cells {
    if {[dict exists $tie_drivers [$inst getName]]} continue
    dict incr counts [[$inst getMaster] getName]
  }
  set differences {}
  foreach master [lsort -unique [concat [dict keys $mix] [dict keys $counts]]] {
    set want [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
    set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$want != $have} {
      lappend differences "$master $have of $want"
    }
  }
  if {[llength $differences] > 0} {
    lappend wrong_mix "$island [join $differences {, }]"
  }
}
set wrong_class {}
foreach inst $spares {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]
      || ([regexp {x1?p[0-9]*_ASAP7} $master] && ![string match HB1xp67_* $master])} {
    lappend wrong_class "[$inst getName] $master"
  }
}
report [expr {[llength $wrong_mix] == 0 && [llength $wrong_class] == 0}] mix \
  "[expr {$islands - [llength $wrong_mix]}] of $islands islands hold exactly SPARE_MIX\
  ([llength [dict keys $mix]] masters, [tcl::mathop::+ {*}[dict values $mix]] cells)[first_few $wrong_mix];\
  [llength $wrong_class] spares not LVT or of a barred drive[first_few $wrong_class]"

# Ties: every spare input on a net that only spare tie cells drive, clock
# pins low, free spares' outputs open, tie nets within their fanout
proc tie_kind {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![string match $::prefix* [$driver getName]]} {
      return ""
    } elseif {$master eq $::tiehi} {
      lappend kinds high
    } elseif {$master eq $::tielo} {
      lappend kinds low
    } else {
      return ""
    }
  }
  return [expr {[llength [lsort -unique $kinds]] == 1 ? [lindex $kinds 0] : ""}]
}

set untied {}
set clocks_not_low {}
set outputs_used {}
foreach inst $spares {
  set tie [expr {[[$inst getMaster] getName] in [list $tiehi $tielo]}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set kind [tie_kind $net]
      if {$kind eq ""} {
        lappend untied "[$inst getName]/$pin [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
      } elseif {$pin eq "CLK" && $kind ne "low"} {
        lappend clocks_not_low "[$inst getName]/CLK"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && (!$tie || ![dict exists $tie_drivers [$inst getName]])} {
      lappend outputs_used "[$inst getName]/$pin on [$net getName]"
    }
  }
}
set over_fanout {}
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > $tie_fanout} {
    lappend over_fanout "$name $loads"
  }
}
report [expr {[llength $untied] + [llength $clocks_not_low] + [llength $outputs_used] + [llength $over_fanout] == 0}] ties \
  "[llength $untied] inputs not on a spare tie net[first_few $untied];\
  [llength $clocks_not_low] flop clocks not on a TIELO net[first_few $clocks_not_low];\
  [llength $outputs_used] free spare outputs connected[first_few $outputs_used];\
  [llength $over_fanout] of [dict size $tie_nets] tie nets above $tie_fanout loads[first_few $over_fanout]"

# Names: prefix, island, function of the master, index. Nets with the
# prefix are tie nets, and no port takes it.
set bad_names {}
foreach inst $spares {
  set name [$inst getName]
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} function
  set function [string tolower $function]
  if {![regexp "^${prefix}\[0-9\]{2,}_(\[a-z0-9\]+)_\[0-9\]+\$" $name -> named]} {
    lappend bad_names "$name is not ${prefix}<NN>_<function>_<n>"
  } elseif {$named ne $function} {
    lappend bad_names "$name is a [[$inst getMaster] getName]"
  }
}
foreach net [$block getNets] {
  if {[string match $prefix* [$net getName]] && ![dict exists $tie_nets [$net getName]]} {
    lappend bad_names "net [$net getName] is no tie net"
  }
}
foreach bterm [$block getBTerms] {
  if {[string match $prefix* [$bterm getName]]} {
    lappend bad_names "port [$bterm getName]"
  }
}
report [expr {[llength $bad_names] == 0}] names \
  "[llength $bad_names] misnamed of [llength $spares] spares and [dict size $tie_nets] tie nets[first_few $bad_names]"

# Placement: fixed, and dont_touch except the flops, which the tree
# builder refuses when dont_touch
set wrong_status {}
foreach inst $spares {
  set flop [expr {$inst in $flops}]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend wrong_status "[$inst getName] [$inst getPlacementStatus]"
  } elseif {[$inst isDoNotTouch] == $flop} {
    lappend wrong_status "[$inst getName] dont_touch [$inst isDoNotTouch]"
  }
}
report [expr {[llength $wrong_status] == 0}] placement \
  "[llength $wrong_status] of [llength $spares] spares not FIRM or with the wrong dont_touch[first_few $wrong_status]"

# Scan: spare flops stay off the chains
set on_chain {}
foreach inst $flops {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {($pin in {SI SE} && [tie_kind $net] eq "") || ($pin eq "QN" && $net ne "NULL")} {
      lappend on_chain "[$inst getName]/$pin"
    }
  }
}
report [expr {[llength $on_chain] == 0}] scan \
  "[llength $on_chain] pins of [llength $flops] spare flops on a chain (SI or SE off a tie net, QN connected)[first_few $on_chain]"

if {$failures > 0} {
  puts "SPARES FAIL"
  exit 1
}
puts "SPARES PASS"
