# Floorplan and scan targets, held against a placed database and the flow's settings
#   ODB=build/flow/6_scan_stitch.odb [FOOTPRINT=flow/footprint_1_2.tsv] openroad -no_init -exit scripts/check_floorplan.tcl

# Targets
set target_utilization 54.0
# Cells may only grow from the floorplan's estimate: repair, the tree and
# hold buffers add up to 24% of the cell area, about 9 points
set utilization_floor [expr {$target_utilization - 2.0}]
set utilization_ceiling [expr {$target_utilization + 9.0}]
set target_aspect 1.5
set aspect_tolerance 0.01
set target_chains 8
set target_balance_pct 10.0
set bottom_signal_layer M1
set top_signal_layer M7
set pin_layers {M4 M5 M6 M7}
set port_sides {
  cand_* west
  tau_* east
  apb_* south
  scan_* south
  test_mode south
  core_clk south
  core_rst_n south
  pclk south
  presetn south
}

set failures 0
set checks 0

proc report {passed name detail} {
  incr ::checks
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

# Up to five names, unescaped, after a colon
proc first_few {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set shown [lmap name [lrange $names 0 4] { plain $name }]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return ": [join $shown {, }]"
}

# The database escapes the brackets of bit-blasted names
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Flow settings, from flow/settings.mk unless make passed them in the environment
proc setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  set file [open flow/settings.mk]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp "^\\s*$name\\s*\[:?\]?=\\s*(\[^#\]*)" $line -> value]} {
      return [string trim $value]
    }
  }
  error "flow/settings.mk does not set $name"
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  return [$layer getRoutingLevel]
}

proc check_settings {} {
  set utilization [setting CORE_UTILIZATION]
  report [expr {$utilization == $::target_utilization}] "settings utilization" \
    "CORE_UTILIZATION $utilization, target $::target_utilization"

  set aspect [setting CORE_ASPECT]
  report [expr {$aspect == $::target_aspect}] "settings aspect" "CORE_ASPECT $aspect, target $::target_aspect"

  set bottom [layer_level $::bottom_signal_layer]
  set top [layer_level $::top_signal_layer]
  foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
    set range [setting $name]
    if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $range -> low high]} {
      report 0 "settings routing layers" "$name is '$range', not a range such as M2-M7"
      continue
    }
    set inside [expr {[layer_level $low] >= $bottom && [layer_level $high] <= $top}]
    report $inside "settings routing layers" "$name $range, allowed $::bottom_signal_layer to $::top_signal_layer"
  }

  set chains [setting SCAN_CHAINS]
  set balance [setting SCAN_BALANCE_PCT]
  report [expr {$chains == $::target_chains && $balance <= $::target_balance_pct}] "settings scan" \
    "SCAN_CHAINS $chains, SCAN_BALANCE_PCT $balance, target $::target_chains chains within $::target_balance_pct%"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc check_outline {block} {
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  set error [expr {abs($aspect / $::target_aspect - 1.0)}]
  report [expr {$width > $height && $error <= $::aspect_tolerance}] "outline" \
    [format "die %.3f x %.3f um, %.4f:1, target %.1f:1 within %.0f%%" $width $height $aspect \
      $::target_aspect [expr {100 * $::aspect_tolerance}]]
}

proc check_utilization {block} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  report [expr {[llength $unplaced] == 0}] "placed" \
    "[llength $unplaced] instances unplaced[first_few $unplaced]"
  set utilization [expr {100.0 * $used / $core_area}]
  set inside [expr {$utilization >= $::utilization_floor && $utilization <= $::utilization_ceiling}]
  report $inside "utilization" [format "%.1f%% of the core (cells, taps and macros), allowed %.0f%% to %.0f%%" \
    $utilization $::utilization_floor $::utilization_ceiling]
}

# Bank macros face the crossbar between their columns, and the weight macros
# face the array between them. A macro's pins are on its west edge, so MY
# puts them east.
proc check_macros {block} {
  set banks {}
  set weights {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    switch [$master getName] {
      fakeram_32x46 { lappend banks $inst }
      fakeram_256x128 { lappend weights $inst }
      default { report 0 "macros" "[$inst getName] is a [$master getName], which the floorplan does not plan" }
    }
  }
  report [expr {[llength $banks] == 16 && [llength $weights] == 2}] "macros" \
    "[llength $banks] bank and [llength $weights] weight macros, planned 16 and 2"
  if {[llength $banks] == 0 || [llength $weights] != 2} {
    report 0 "macro orientation" "needs the bank macros and both weight macros"
    return [concat $banks $weights]
  }

  set wrong {}
  foreach group [list $banks $weights] {
    set centres [lmap inst $group { expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0} }]
    set middle [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
    foreach inst $group centre $centres {
      set expected [expr {$centre < $middle ? "MY" : "R0"}]
      if {[$inst getOrient] ne $expected} {
        lappend wrong "[$inst getName] [$inst getOrient] (planned $expected)"
      }
    }
  }
  report [expr {[llength $wrong] == 0}] "macro orientation" \
    "[llength $wrong] of 18 macros do not face their crossbar or array[first_few $wrong]"
  return [concat $banks $weights]
}

# The keep-outs are judged on the rows that the floorplan cuts, because
# global placement still leaves cells inside a halo until legalization puts
# every cell on a row. A hard placement blockage may stand in for a missing row.
proc check_keepouts {block macros} {
  set halo [expr {round([setting MACRO_HALO] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [$blockage getBBox]
    }
  }
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    report 0 "keep-outs" "the database has no rows"
    return
  }
  set intruders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set zone_lx [expr {[$box xMin] - $halo}]
    set zone_ly [expr {[$box yMin] - $halo}]
    set zone_ux [expr {[$box xMax] + $halo}]
    set zone_uy [expr {[$box yMax] + $halo}]
    foreach row $rows {
      set row_box [$row getBBox]
      set lx [expr {max([$row_box xMin], $zone_lx)}]
      set ly [expr {max([$row_box yMin], $zone_ly)}]
      set ux [expr {min([$row_box xMax], $zone_ux)}]
      set uy [expr {min([$row_box yMax], $zone_uy)}]
      if {$lx >= $ux || $ly >= $uy} continue
      set covered 0
      foreach blockage $blockages {
        if {[$blockage xMin] <= $lx && [$blockage yMin] <= $ly && [$blockage xMax] >= $ux && [$blockage yMax] >= $uy} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend intruders "[$row getName] in [$macro getName]"
      }
    }
  }
  report [expr {[llength $intruders] == 0}] "keep-outs" \
    "[llength $intruders] of [llength $rows] rows within [setting MACRO_HALO] um of a macro[first_few $intruders]"
}

proc side_of {box die} {
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $side
      set best $distance
    }
  }
  return $nearest
}

proc check_pins {block} {
  set die [$block getDieArea]
  set wrong_side {}
  set wrong_layer {}
  set unplanned {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set planned ""
    foreach {pattern side} $::port_sides {
      if {[string match $pattern $name]} {
        set planned $side
        break
      }
    }
    if {$planned eq ""} {
      lappend unplanned $name
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      lappend wrong_side "$name unplaced"
      continue
    }
    foreach box $boxes {
      set side [side_of $box $die]
      if {$side ne $planned} {
        lappend wrong_side "$name $side (planned $planned)"
        break
      }
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $::pin_layers} {
        lappend wrong_layer "$name on $layer"
        break
      }
    }
  }
  report [expr {[llength $unplanned] == 0}] "pin plan" \
    "[llength $unplanned] ports have no planned side[first_few $unplanned]"
  report [expr {[llength $wrong_side] == 0}] "pin sides" \
    "[llength $wrong_side] ports off their planned edge[first_few $wrong_side]"
  report [expr {[llength $wrong_layer] == 0}] "pin layers" \
    "[llength $wrong_layer] ports off [lindex $::pin_layers 0] to [lindex $::pin_layers end][first_few $wrong_layer]"
}

proc check_wiring {block} {
  set top [layer_level $::top_signal_layer]
  set routed 0
  set high {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  if {$routed == 0} {
    puts "INFO signal wiring: none yet, so the layer range rests on the settings"
    return
  }
  report [expr {[llength $high] == 0}] "signal wiring" \
    "[llength $high] of $routed routed signal nets above $::top_signal_layer[first_few $high]"
}

# Scan chains: followed from scan_in[k] through buffers and inverters, flop
# by flop, to scan_out[k]
proc passes_through {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The scan inputs and scan_out ports that a net reaches through buffers and inverters
proc reach {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      set name [plain [$bterm getName]]
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* $name]} {
        lappend found [list port $name]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[passes_through $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc trace_chain {start index} {
  set flops {}
  set on_chain [dict create]
  set found [reach [$start getNet]]
  while {1} {
    if {[llength $found] != 1} {
      set from [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
      return [list $flops "$from reaches [llength $found] scan inputs or ports, not one"]
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        return [list $flops "ends at $object"]
      }
      return [list $flops ""]
    }
    if {[dict exists $on_chain [$object getName]]} {
      return [list $flops "loops at [$object getName]"]
    }
    dict set on_chain [$object getName] 1
    lappend flops $object
    set found [reach [output_net $object]]
  }
}

proc check_scan {block} {
  set scan_flops {}
  set plain_flops {}
  set first_stages 0
  set spare_flops 0
  set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && $exclude ne "" && [string match $exclude [$inst getName]]} {
      # spare flops belong to no chain
      incr spare_flops
    } elseif {[is_scan_flop $inst]} {
      lappend scan_flops $inst
    } elseif {[is_flop $inst]} {
      lappend plain_flops [$inst getName]
    }
    if {[is_flop $inst] && [is_first_stage $inst]} {
      incr first_stages
    }
  }
  report [expr {[llength $plain_flops] == 0}] "full scan" \
    "[llength $plain_flops] flops without scan[first_few $plain_flops]"

  # Scan enable
  set enabled [dict create]
  set enable_port [$block findBTerm scan_enable]
  if {$enable_port ne "NULL"} {
    foreach sink [reach_pins [$enable_port getNet]] {
      dict set enabled $sink 1
    }
  }
  set not_enabled {}
  foreach inst $scan_flops {
    if {![dict exists $enabled "[$inst getName]/SE"]} {
      lappend not_enabled [$inst getName]
    }
  }
  report [expr {[llength $not_enabled] == 0}] "scan enable" \
    "[llength $not_enabled] of [llength $scan_flops] scan flops not driven by scan_enable[first_few $not_enabled]"

  # Chains
  set inputs [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [plain [$bterm getName]] -> index]} {
      dict set inputs $index $bterm
    }
  }
  set count [dict size $inputs]
  report [expr {$count == $::target_chains}] "scan chains" "$count chains, planned $::target_chains"

  set lengths {}
  set broken {}
  set chain_of [dict create]
  set shared {}
  set bad_ends {}
  foreach index [lsort -integer [dict keys $inputs]] {
    lassign [trace_chain [dict get $inputs $index] $index] flops problem
    if {$problem ne ""} {
      lappend broken "chain $index after [llength $flops] flops: $problem"
    }
    lappend lengths [llength $flops]
    foreach inst $flops {
      if {[dict exists $chain_of [$inst getName]]} {
        lappend shared [$inst getName]
      }
      dict lappend chain_of [$inst getName] $index
    }
    if {[llength $flops] > 0 && [is_first_stage [lindex $flops end]]} {
      lappend bad_ends "chain $index ends on [[lindex $flops end] getName]"
    }
  }
  report [expr {[llength $broken] == 0}] "scan stitching" \
    "[llength $broken] of $count chains do not run from scan_in to scan_out[first_few $broken]"

  set missing {}
  foreach inst $scan_flops {
    if {![dict exists $chain_of [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  report [expr {[llength $missing] == 0 && [llength $shared] == 0 && [llength $scan_flops] > 0}] "scan membership" \
    "[llength $scan_flops] scan flops, [llength $shared] on two chains, [llength $missing] on none[first_few $missing][expr {$exclude ne "" ? ", $spare_flops named $exclude left out" : ""}]"

  if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    report [expr {$spread <= $::target_balance_pct}] "scan balance" \
      [format "chains of %s flops, %.1f%% between longest and shortest, allowed %.0f%%" \
        [join $lengths /] $spread $::target_balance_pct]
  } else {
    report 0 "scan balance" "no chain holds a flop"
  }

  # A synchronizer's first stage may only feed its second stage, never a port
  report [expr {$first_stages > 0 && [llength $bad_ends] == 0}] "scan chain ends" \
    "$first_stages synchronizer first stages, [llength $bad_ends] at a chain end[first_few $bad_ends]"
}

# Release 1.2's footprint, which a speed grade keeps to the database unit
proc read_footprint {path} {
  if {![file exists $path]} {
    error "no footprint file $path"
  }
  set fields_of {dbu 3 die 6 core 6 macro 7 pin 8 supply 8}
  set footprint [dict create macro {}]
  set shapes(pin) {}
  set shapes(supply) {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {![dict exists $fields_of $kind] || [llength $fields] != [dict get $fields_of $kind]} {
      close $file
      error "$path line $number is not a footprint line: $line"
    }
    switch $kind {
      dbu - die - core {
        set values [lrange $fields 2 end]
      }
      macro {
        set values [lrange $fields 3 4]
      }
      default {
        set values [lrange $fields 3 6]
      }
    }
    foreach value $values {
      if {![string is integer -strict $value]} {
        close $file
        error "$path line $number has '$value' where a database unit count belongs"
      }
    }
    switch $kind {
      dbu - die - core {
        if {[dict exists $footprint $kind]} {
          close $file
          error "$path has a second $kind line at line $number"
        }
        dict set footprint $kind $values
      }
      macro {
        lassign $fields - name master x y orientation
        if {[dict exists $footprint macro $name]} {
          close $file
          error "$path lists macro $name twice"
        }
        dict set footprint macro $name [list $master $x $y $orientation]
      }
      default {
        lassign $fields - name layer
        dict lappend shapes($kind) $name [list $layer {*}$values]
      }
    }
  }
  close $file
  dict set footprint pin $shapes(pin)
  dict set footprint supply $shapes(supply)
  foreach kind {dbu die core} {
    if {![dict exists $footprint $kind]} {
      error "$path has no $kind line"
    }
  }
  return $footprint
}

# Each port's shapes, as LAYER X1 Y1 X2 Y2, for the signal or the supply ports
proc port_shapes {block supply} {
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    if {([$bterm getSigType] in {POWER GROUND}) != $supply} continue
    set name [$bterm getName]
    dict set shapes $name {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# The shapes of a list that the other list lacks, counting repeats
proc unmatched {shapes others} {
  set left {}
  foreach shape $shapes {
    set index [lsearch -exact $others $shape]
    if {$index < 0} {
      lappend left $shape
    } else {
      set others [lreplace $others $index $index]
    }
  }
  return $left
}

proc compare_shapes {name planned made} {
  set differences {}
  foreach port [lsort [dict keys $planned]] {
    if {![dict exists $made $port]} {
      lappend differences "$port not in the database"
      continue
    }
    set expected [dict get $planned $port]
    set found [dict get $made $port]
    set parts {}
    set extra [unmatched $found $expected]
    if {[llength $extra] > 0} {
      lappend parts "[join $extra { and }] only in the database"
    }
    set missing [unmatched $expected $found]
    if {[llength $missing] > 0} {
      lappend parts "[join $missing { and }] only in the footprint"
    }
    if {[llength $parts] > 0} {
      lappend differences "$port [join $parts {, }]"
    }
  }
  foreach port [lsort [dict keys $made]] {
    if {![dict exists $planned $port]} {
      lappend differences "$port not in the footprint"
    }
  }
  report [expr {[llength $differences] == 0}] "footprint $name" \
    "[llength $differences] of [dict size $planned] ports differ from the footprint[first_few $differences]"
}

proc check_footprint {block path} {
  set footprint [read_footprint $path]

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set differences {}
  if {[dict get $footprint dbu] != $dbu} {
    lappend differences "$dbu units a micron, the footprint [dict get $footprint dbu]"
  }
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set made [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$made ne [dict get $footprint $kind]} {
      lappend differences "$kind ($made), the footprint ([dict get $footprint $kind])"
    }
  }
  report [expr {[llength $differences] == 0}] "footprint outline" \
    "die ([dict get $footprint die]) and core ([dict get $footprint core]) from $path[first_few $differences]"

  set planned [dict get $footprint macro]
  set differences {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    dict set seen $name 1
    lassign [$inst getOrigin] x y
    set made [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {![dict exists $planned $name]} {
      lappend differences "$name not in the footprint"
    } elseif {$made ne [dict get $planned $name]} {
      lappend differences "$name $made in the database, [dict get $planned $name] in the footprint"
    }
  }
  foreach name [lsort [dict keys $planned]] {
    if {![dict exists $seen $name]} {
      lappend differences "$name not in the database"
    }
  }
  report [expr {[llength $differences] == 0}] "footprint macros" \
    "[llength $differences] of [dict size $planned] macros differ in master, origin or orientation[first_few $differences]"

  compare_shapes pins [dict get $footprint pin] [port_shapes $block 0]
  compare_shapes "supply pins" [dict get $footprint supply] [port_shapes $block 1]
}

# Register names keep the RTL's, so tau_sync's first stage is stage1
proc is_first_stage {inst} {
  set leaf [lindex [split [$inst getName] ./] end]
  return [regexp {^stage1(\[[0-9]+\])?(_reg)?($|\$)} $leaf]
}

# Every input pin that a net reaches through buffers and inverters, as INSTANCE/PIN
proc reach_pins {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[passes_through $inst]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $found
}

# Run
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL check_floorplan: set ODB to a placed database"
  exit 1
}
if {[catch {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  puts "check_floorplan on $::env(ODB)"
  check_settings
  check_outline $block
  check_utilization $block
  set macros [check_macros $block]
  check_keepouts $block $macros
  check_pins $block
  check_wiring $block
  check_scan $block
  if {[info exists ::env(FOOTPRINT)] && $::env(FOOTPRINT) ne ""} {
    check_footprint $block $::env(FOOTPRINT)
  }
} message]} {
  puts "FAIL check_floorplan: $message"
  exit 1
}
if {$failures > 0} {
  puts "FLOORPLAN FAIL: $failures of $checks checks failed"
  exit 1
}
puts "FLOORPLAN PASS: $checks checks"
exit 0
