# Metal patches mapped onto the free spares of a spare base
#
# Patch lines (# starts a comment):
#   gate NAME FUNCTION PIN=NET ... [-> SPARE]
#   rewire INSTANCE PIN NET
#   orphan INSTANCE
# A gate's output drives a new net metal_NAME. PIN=0 and PIN=1 put a pin on
# its island's TIELO or TIEHI net, and a rewire to 0 or 1 puts the pin on
# the nearest island's tie net of that value within reach. A tie cell that
# already drives a net is taken for a constant, not a free TIEHI or TIELO,
# whose open output would make it a new cell of the netlist.

set spare_gates {}
set spare_rewires {}
set spare_constants {}
set spare_orphans {}
set spare_gate_names {}
set spare_assigned [dict create]

# Database names escape the brackets of bus bits; a patch may give either
# form. Synthesis names most nets by number, so a net can also be named by
# a pin on it, INSTANCE/PIN.
proc spare_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  if {$kind eq "net" && [regexp {^(.+)/([A-Za-z0-9]+)$} $name -> inst_name pin]} {
    set inst [spare_find inst $inst_name]
    if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  return NULL
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc spare_map_read {path} {
  if {![file readable $path]} {
    utl::error FLW 310 "no patch file $path"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set names [dict create]
  set number 0
  foreach line $lines {
    incr number
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} continue
    set where "$path:$number"
    switch [lindex $words 0] {
      gate {
        set target ""
        if {[lindex $words end-1] eq "->"} {
          set target [lindex $words end]
          set words [lrange $words 0 end-2]
        }
        lassign $words -> name function
        if {![regexp {^[A-Za-z0-9_]+$} $name] || ![regexp {^[a-z0-9]+$} $function]} {
          utl::error FLW 311 "$where: a gate needs a name and a function in lower case"
        }
        if {[dict exists $names $name]} {
          utl::error FLW 312 "$where: gate $name is given twice"
        }
        dict set names $name 1
        set pins [dict create]
        foreach word [lrange $words 3 end] {
          if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $word -> pin net]} {
            utl::error FLW 311 "$where: '$word' is not PIN=NET"
          }
          dict set pins $pin $net
        }
        lappend ::spare_gates [dict create name $name function $function pins $pins target $target where $where]
      }
      rewire {
        if {[llength $words] != 4} {
          utl::error FLW 311 "$where: a rewire is 'rewire INSTANCE PIN NET'"
        }
        lappend ::spare_rewires [lrange $words 1 3]
      }
      orphan {
        if {[llength $words] != 2} {
          utl::error FLW 311 "$where: an orphan is 'orphan INSTANCE'"
        }
        lappend ::spare_orphans [lindex $words 1]
      }
      default {
        utl::error FLW 311 "$where: '[lindex $words 0]' is not gate, rewire or orphan"
      }
    }
  }
  utl::info FLW 313 "$path: [llength $::spare_gates] gates, [llength $::spare_rewires] rewires, [llength $::spare_orphans] orphans"
  return [llength $::spare_gates]
}

# The spares of the database by name: function, island, centre, and
# whether an output is connected (a tie driver, or used by an earlier change)
proc spare_pool {} {
  set prefix $::env(SPARE_PREFIX)
  set pool [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^(${prefix}\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" $name -> island function]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    dict set pool $name [dict create inst $inst function $function island $island centre [spare_centre $inst] used $used]
  }
  return $pool
}

# The free spare of a function nearest (Manhattan) to (x, y) that no gate
# has taken: {name distance}, or {} when the function has none left
proc spare_nearest {pool taken function x y} {
  set best {}
  dict for {name spare} $pool {
    if {[dict get $spare function] ne $function || [dict get $spare used] || [dict exists $taken $name]} continue
    lassign [dict get $spare centre] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  return $best
}

# Centres of the placed cells and ports on a gate's nets: the drivers of
# its input nets, the cells whose pins the patch moves onto its output, and
# the spares already chosen for gates that it reads or feeds
proc spare_gate_points {gate} {
  set points {}
  set name [dict get $gate name]
  dict for {pin net_name} [dict get $gate pins] {
    if {$net_name in {0 1}} continue
    if {[regexp {^metal_(.+)$} $net_name -> source] && $source in $::spare_gate_names} {
      if {[dict exists $::spare_assigned $source]} {
        lappend points [dict get $::spare_assigned $source centre]
      }
      continue
    }
    set net [spare_find net $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 314 "[dict get $gate where]: gate $name reads net $net_name, which the database does not have"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [spare_centre [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  foreach rewire $::spare_rewires {
    lassign $rewire inst_name pin net_name
    if {$net_name ne "metal_$name"} continue
    set inst [spare_find inst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 315 "rewire of $inst_name/$pin: the database has no instance $inst_name"
    }
    lappend points [spare_centre $inst]
  }
  foreach other $::spare_gates {
    set other_name [dict get $other name]
    if {"metal_$name" in [dict values [dict get $other pins]] && [dict exists $::spare_assigned $other_name]} {
      lappend points [dict get $::spare_assigned $other_name centre]
    }
  }
  return $points
}

proc spare_centroid {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / $count}]]
}

proc spare_take {gate spare distance centroid pool} {
  set name [dict get $gate name]
  set inst [dict get $pool $spare inst]
  set master [$inst getMaster]
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend inputs [$mterm getName]
    }
  }
  foreach pin [dict keys [dict get $gate pins]] {
    if {$pin ni $inputs} {
      utl::error FLW 316 "[dict get $gate where]: gate $name: $pin is not an input of [$master getName] ($inputs)"
    }
  }
  foreach pin $inputs {
    if {![dict exists $gate pins $pin]} {
      utl::error FLW 316 "[dict get $gate where]: gate $name leaves input $pin of [$master getName] open; give $pin=0 or $pin=1 to keep it tied"
    }
  }
  dict set ::spare_assigned $name [dict create spare $spare island [dict get $pool $spare island] \
    distance $distance centroid $centroid centre [dict get $pool $spare centre] function [dict get $gate function]]
}

proc spare_map_assign {} {
  foreach setting {SPARE_PREFIX SPARE_REACH SPARE_TIE_FANOUT} {
    if {![info exists ::env($setting)] || $::env($setting) eq ""} {
      utl::error FLW 329 "$setting is not set"
    }
  }
  set ::spare_gate_names [lmap gate $::spare_gates { dict get $gate name }]
  set reach $::env(SPARE_REACH)
  set prefix $::env(SPARE_PREFIX)
  set pool [spare_pool]
  set ::spare_assigned [dict create]
  set taken [dict create]
  set functions [lsort -unique [lmap spare [dict values $pool] { dict get $spare function }]]

  # Explicit targets first, so that the others' centroids can use them
  foreach gate $::spare_gates {
    set name [dict get $gate name]
    set function [dict get $gate function]
    if {$function ni $functions} {
      utl::error FLW 317 "[dict get $gate where]: gate $name: the database has no spare of function $function (it has [join $functions {, }])"
    }
    set target [dict get $gate target]
    if {$target eq ""} continue
    if {![string match $prefix* $target] || ![dict exists $pool $target]} {
      utl::error FLW 318 "[dict get $gate where]: gate $name: target $target is not a spare (no $prefix<NN>_<function>_<n> cell of that name)"
    }
    if {[dict get $pool $target function] ne $function} {
      utl::error FLW 319 "[dict get $gate where]: gate $name: target $target is a [dict get $pool $target function], not a $function"
    }
    if {[dict exists $taken $target]} {
      utl::error FLW 320 "[dict get $gate where]: gate $name: spare $target is used twice (also by gate [dict get $taken $target])"
    }
    if {[dict get $pool $target used]} {
      utl::error FLW 320 "[dict get $gate where]: gate $name: spare $target is already used (its output is connected)"
    }
    dict set taken $target $name
    set points [spare_gate_points $gate]
    set centroid [expr {[llength $points] > 0 ? [spare_centroid $points] : [dict get $pool $target centre]}]
    lassign $centroid x y
    lassign [dict get $pool $target centre] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance > $reach} {
      utl::warn FLW 309 [format "gate %s: target %s is %.1f um from the gate's centroid, beyond the reach of %s um" \
        $name $target $distance $reach]
    }
    spare_take $gate $target $distance $centroid $pool
  }

  # The rest in patch order, each on the nearest free spare of its function.
  # A gate whose nets reach only gates without a spare yet waits for a
  # later pass.
  set pending {}
  foreach gate $::spare_gates {
    if {[dict get $gate target] eq ""} {
      lappend pending $gate
    }
  }
  while {[llength $pending] > 0} {
    set waiting {}
    foreach gate $pending {
      set name [dict get $gate name]
      set function [dict get $gate function]
      set points [spare_gate_points $gate]
      if {[llength $points] == 0} {
        lappend waiting $gate
        continue
      }
      lassign [spare_centroid $points] x y
      set nearest [spare_nearest $pool $taken $function $x $y]
      if {$nearest eq ""} {
        utl::error FLW 321 [format "%s: gate %s: no free %s spare is left in the database (centroid %.1f, %.1f)" \
          [dict get $gate where] $name $function $x $y]
      }
      lassign $nearest spare distance
      if {$distance > $reach} {
        utl::error FLW 321 [format "%s: gate %s: no free %s spare within %s um of its centroid (%.1f, %.1f); the nearest, %s, is %.1f um away" \
          [dict get $gate where] $name $function $reach $x $y $spare $distance]
      }
      dict set taken $spare $name
      spare_take $gate $spare $distance [list $x $y] $pool
    }
    if {[llength $waiting] == [llength $pending]} {
      utl::error FLW 322 "gates [join [lmap gate $waiting { dict get $gate name }] {, }]: no placed cell or port on their nets"
    }
    set pending $waiting
  }

  set worst 0.0
  dict for {name assigned} $::spare_assigned {
    set worst [expr {max($worst, [dict get $assigned distance])}]
  }
  utl::info FLW 323 [format "%d gates placed on spares, the farthest %.1f um from its centroid (reach %s um)" \
    [dict size $::spare_assigned] $worst $reach]
  return [dict size $::spare_assigned]
}

# The least loaded tie net of an island (kind lo or hi) with room for one
# more pin, or NULL. The flow names them after their driver, n from 0.
proc spare_tie_net {island kind} {
  set best NULL
  set best_loads 0
  for {set n 0} {$n < 10} {incr n} {
    set net [[ord::get_db_block] findNet ${island}_tie${kind}_${n}_net]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads < $::env(SPARE_TIE_FANOUT) && ($best eq "NULL" || $loads < $best_loads)} {
      set best $net
      set best_loads $loads
    }
  }
  return $best
}

# Connections of dont_touch cells and nets change with the flag lifted,
# and the flag goes back afterwards
proc spare_connect {iterm net changed_var} {
  upvar 1 $changed_var changed
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set changed [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set changed [$net getName] 1
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Islands as {island distance}, nearest first, by their nearest spare to (x, y)
proc spare_islands_near {pool x y} {
  set islands [dict create]
  dict for {name spare} $pool {
    lassign [dict get $spare centre] sx sy
    set island [dict get $spare island]
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![dict exists $islands $island] || $distance < [dict get $islands $island]} {
      dict set islands $island $distance
    }
  }
  return [lsort -real -index 1 [lmap {island distance} $islands { list $island $distance }]]
}

# The tie net of a value (0 or 1) for a rewired pin: the nearest island's
# within reach with room for one more pin, noted for the report
proc spare_constant_net {pool inst pin value} {
  lassign [spare_centre $inst] x y
  set kind [expr {$value ? "hi" : "lo"}]
  foreach pair [spare_islands_near $pool $x $y] {
    lassign $pair island distance
    if {$distance > $::env(SPARE_REACH)} break
    set net [spare_tie_net $island $kind]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    lappend ::spare_constants [list "[$inst getName]/$pin" tie$kind $driver $island $distance $x $y]
    return $net
  }
  utl::error FLW 332 "rewire [$inst getName] $pin $value: no island within $::env(SPARE_REACH) um has a tie$kind net with room"
}

proc spare_map_apply {} {
  set block [ord::get_db_block]
  set changed [dict create]

  # New nets first, since gates may read each other's outputs
  foreach gate $::spare_gates {
    set name metal_[dict get $gate name]
    if {[$block findNet $name] ne "NULL"} {
      utl::error FLW 324 "net $name exists already"
    }
    odb::dbNet_create $block $name
  }

  # Gates
  foreach gate $::spare_gates {
    set assigned [dict get $::spare_assigned [dict get $gate name]]
    set inst [$block findInst [dict get $assigned spare]]
    set island [dict get $assigned island]
    dict for {pin net_name} [dict get $gate pins] {
      set iterm [$inst findITerm $pin]
      if {$net_name in {0 1}} {
        set kind [expr {$net_name ? "hi" : "lo"}]
        if {[$iterm getNet] ne "NULL" && [string match ${island}_tie${kind}_*_net [[$iterm getNet] getName]]} continue
        set net [spare_tie_net $island $kind]
        if {$net eq "NULL"} {
          utl::error FLW 325 "gate [dict get $gate name]: island $island has no tie$kind net with room"
        }
      } else {
        set net [spare_find net $net_name]
        if {$net eq "NULL"} {
          utl::error FLW 314 "[dict get $gate where]: gate [dict get $gate name] reads net $net_name, which neither the database nor the patch has"
        }
      }
      spare_connect $iterm $net changed
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        spare_connect $iterm [$block findNet metal_[dict get $gate name]] changed
      }
    }
  }

  # Rewires
  set pool [spare_pool]
  foreach rewire $::spare_rewires {
    lassign $rewire inst_name pin net_name
    set inst [spare_find inst $inst_name]
    if {$net_name in {0 1} && $inst ne "NULL"} {
      set net [spare_constant_net $pool $inst $pin $net_name]
    } else {
      set net [spare_find net $net_name]
    }
    if {$inst eq "NULL" || $net eq "NULL"} {
      utl::error FLW 315 "rewire $inst_name $pin $net_name: no such [expr {$inst eq "NULL" ? "instance" : "net"}]"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      utl::error FLW 315 "rewire $inst_name $pin $net_name: $pin is not an input of [[$inst getMaster] getName]"
    }
    spare_connect $iterm $net changed
  }

  # Orphans: output open, inputs on the nearest island's tie nets, low first
  foreach inst_name $::spare_orphans {
    set inst [spare_find inst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 326 "orphan $inst_name: the database has no such instance"
    }
    set order [lmap pair [spare_islands_near $pool {*}[spare_centre $inst]] { lindex $pair 0 }]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        spare_connect $iterm NULL changed
        if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
          utl::error FLW 327 "orphan $inst_name: its output net [$net getName] still has [llength [$net getITerms]] pins after the rewires"
        }
        odb::dbNet_destroy $net
      } elseif {[$iterm isInputSignal]} {
        set tie NULL
        foreach island $order {
          foreach kind {lo hi} {
            if {$tie eq "NULL"} {
              set tie [spare_tie_net $island $kind]
            }
          }
          if {$tie ne "NULL"} break
        }
        spare_connect $iterm $tie changed
      }
    }
  }

  set nets {}
  foreach name [lsort [dict keys $changed]] {
    if {[$block findNet $name] ne "NULL"} {
      lappend nets [$block findNet $name]
    }
  }
  utl::info FLW 328 "[dict size $::spare_assigned] gates, [llength $::spare_rewires] rewires and [llength $::spare_orphans] orphans applied; [llength $nets] nets changed"
  return $nets
}

proc spare_map_report {path} {
  set file [open $path w]
  puts $file "# Generated by flow/spare_map.tcl (spare_map_report): each gate of the patch and its spare"
  puts $file "gate\tfunction\tspare\tisland\tdistance_um\tcentroid_x\tcentroid_y"
  foreach gate $::spare_gates {
    set assigned [dict get $::spare_assigned [dict get $gate name]]
    lassign [dict get $assigned centroid] x y
    puts $file [join [list [dict get $gate name] [dict get $gate function] [dict get $assigned spare] [dict get $assigned island] \
      [format %.2f [dict get $assigned distance]] [format %.2f $x] [format %.2f $y]] \t]
  }
  foreach constant $::spare_constants {
    lassign $constant pin kind driver island distance x y
    puts $file [join [list $pin $kind $driver $island [format %.2f $distance] [format %.2f $x] [format %.2f $y]] \t]
  }
  close $file
}
