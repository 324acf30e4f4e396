# Spare-cell islands of the spare base (doc/plan.rst, Release 1.6), made in
# the detailed placement stage, after global placement and before the clock
# tree. Every standard cell gets an island within SPARE_REACH um
# (Manhattan); islands stand on a staggered (checkerboard) grid of
# SPARE_PITCH um, whose diamonds of Manhattan radius SPARE_PITCH cover the
# core at one island per 2 * SPARE_PITCH^2 um² of it, and islands are added
# where a cell is still out of reach (next to a macro or the core's edge).
# Each island holds SPARE_MIX (master:count pairs), all inputs tied through
# the island's own tie cells (at most SPARE_TIE_FANOUT pins each), outputs
# open, a flop's clock tied low. The mix's TIEHI and TIELO are spares too,
# with open outputs, for a metal change that needs a constant.
# Every spare is named SPARE_PREFIX<island>_<function>_<n>, fixed, and
# dont_touch except the flops (the tree builder stops on a dont_touch flop).
# Settings: SPARE_MIX SPARE_PITCH SPARE_REACH SPARE_TIE_FANOUT SPARE_PREFIX.

# Function of a spare master: the kit's name without drive and Vt
proc spare_function {master} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master {} function
  return [string tolower $function]
}

# Free standard-cell area (um²) in bins of bin um, from the rows less every
# placed cell
proc free_area_bins {bin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    add_box_to_bins free $box $bin $dbu 1.0
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    add_box_to_bins free [$inst getBBox] $bin $dbu -1.0
  }
  return $free
}

proc add_box_to_bins {bins_var box bin dbu sign} {
  upvar 1 $bins_var bins
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  for {set i [expr {int(floor($x0 / $bin))}]} {$i * $bin < $x1} {incr i} {
    set ox [expr {min($x1, ($i + 1) * $bin) - max($x0, $i * $bin)}]
    if {$ox <= 0} continue
    for {set j [expr {int(floor($y0 / $bin))}]} {$j * $bin < $y1} {incr j} {
      set oy [expr {min($y1, ($j + 1) * $bin) - max($y0, $j * $bin)}]
      if {$oy <= 0} continue
      set key "$i $j"
      set area [expr {[dict exists $bins $key] ? [dict get $bins $key] : 0.0}]
      dict set bins $key [expr {$area + $sign * $ox * $oy}]
    }
  }
}

# The free area around bin {i j}: the bin and its eight neighbours
proc free_around {free i j} {
  set sum 0.0
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key "[expr {$i + $di}] [expr {$j + $dj}]"
      if {[dict exists $free $key]} {
        set sum [expr {$sum + max(0.0, [dict get $free $key])}]
      }
    }
  }
  return $sum
}

# The anchor of an island wanted at (x, y): the centre of the nearest bin
# whose neighbourhood has room for the island twice over, searched by
# Manhattan distance up to limit um; {} if there is none
proc island_anchor {free bin x y need limit} {
  set best {}
  set best_distance 1e9
  set ci [expr {int(floor($x / $bin))}]
  set cj [expr {int(floor($y / $bin))}]
  set steps [expr {int(ceil($limit / $bin))}]
  for {set di -$steps} {$di <= $steps} {incr di} {
    for {set dj -$steps} {$dj <= $steps} {incr dj} {
      set i [expr {$ci + $di}]
      set j [expr {$cj + $dj}]
      set ax [expr {($i + 0.5) * $bin}]
      set ay [expr {($j + 0.5) * $bin}]
      set distance [expr {abs($ax - $x) + abs($ay - $y)}]
      if {$distance > $limit || $distance >= $best_distance} continue
      if {![dict exists $free "$i $j"]} continue
      if {[free_around $free $i $j] < $need} continue
      set best [list $ax $ay]
      set best_distance $distance
    }
  }
  return $best
}

# The standard cells that an island must reach: placed core cells and taps
proc reach_cells {prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    if {[string match $prefix* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  return $cells
}

# Manhattan distance from (x, y) to the nearest of points
proc nearest_distance {points x y} {
  set best 1e9
  foreach point $points {
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$d < $best} { set best $d }
  }
  return $best
}

# The cells of one island at its anchor (x, y in um), inputs tied; returns
# the new cells, flops last
proc make_island {island x y mix tiehi tielo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set cells {}
  set flops {}
  set inputs {}
  foreach {master count} $mix {
    set function [spare_function [$master getName]]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${island}_${function}_$n]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$master ne $tiehi && $master ne $tielo} {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
      if {[string match SDF* [$master getName]]} {
        lappend flops $inst
      } else {
        lappend cells $inst
      }
    }
  }
  # Clock pins low. A scan enable goes high, as the shift mode's case
  # analysis holds every scan flop's SE, so that the two never disagree
  # (STA-1521). The other inputs alternate, each tie cell driving at most
  # SPARE_TIE_FANOUT pins.
  set low {}
  set high {}
  set toggle 0
  foreach iterm $inputs {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK"} {
      lappend low $iterm
    } elseif {$pin eq "SE"} {
      lappend high $iterm
    } elseif {$toggle} {
      lappend high $iterm
      set toggle 0
    } else {
      lappend low $iterm
      set toggle 1
    }
  }
  foreach {kind master pins} [list lo $tielo $low hi $tiehi $high] {
    set drivers {}
    set needed [expr {max(1, int(ceil([llength $pins] / double($::env(SPARE_TIE_FANOUT)))))}]
    set first 0
    foreach {spare count} $mix {
      if {$spare eq $master} { incr first $count }
    }
    for {set n $first} {$n < $first + $needed} {incr n} {
      set inst [odb::dbInst_create $block $master ${island}_tie${kind}_$n]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
      lappend drivers $inst
    }
    set nets {}
    foreach driver $drivers {
      set net [odb::dbNet_create $block [$driver getName]_net]
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      lappend nets $net
    }
    set n 0
    foreach iterm $pins {
      $iterm connect [lindex $nets [expr {$n % [llength $nets]}]]
      incr n
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }
  }
  return [concat $cells $flops]
}

# Centres (um) of the placed spare cells
proc spare_points {prefix} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  return $points
}

proc create_spare_islands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix $::env(SPARE_PREFIX)
  set pitch $::env(SPARE_PITCH)
  set reach $::env(SPARE_REACH)
  set bin 2.0

  # The mix, its masters and the island's area
  set mix {}
  set island_area 0.0
  foreach pair $::env(SPARE_MIX) {
    lassign [split $pair :] name count
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 301 "spare master $name is not in the libraries"
    }
    lappend mix $master $count
    set island_area [expr {$island_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set tiehi [[ord::get_db] findMaster [lindex $::env(TIEHI) 0]]
  set tielo [[ord::get_db] findMaster [lindex $::env(TIELO) 0]]
  set need [expr {2.0 * $island_area}]

  # Anchors: the staggered grid over the core, each moved to the nearest
  # room within a pitch; a grid point with no room there is dropped
  set free [free_area_bins $bin]
  set core [$block getCoreArea]
  set cx0 [expr {[$core xMin] / double($dbu)}]
  set cy0 [expr {[$core yMin] / double($dbu)}]
  set cx1 [expr {[$core xMax] / double($dbu)}]
  set cy1 [expr {[$core yMax] / double($dbu)}]
  set anchors {}
  set columns [expr {int(ceil(($cx1 - $cx0) / $pitch))}]
  set lines [expr {int(ceil(($cy1 - $cy0) / $pitch))}]
  for {set b 0} {$b <= $lines} {incr b} {
    for {set a [expr {$b % 2}]} {$a <= $columns} {incr a 2} {
      set x [expr {min($cx1, $cx0 + $a * $pitch)}]
      set y [expr {min($cy1, $cy0 + $b * $pitch)}]
      set anchor [island_anchor $free $bin $x $y $need $pitch]
      if {$anchor ne ""} {
        lappend anchors $anchor
      }
    }
  }
  set grid_islands [llength $anchors]
  # Where the grid left a gap (a dropped or moved point), a cell beyond the
  # reach of every anchor gets an island at the nearest room to it
  foreach cell [reach_cells $prefix] {
    lassign $cell name x y
    if {[nearest_distance $anchors $x $y] <= $reach} continue
    set anchor [island_anchor $free $bin $x $y $need $pitch]
    if {$anchor eq ""} {
      utl::error FLW 302 "no room for a spare island within $pitch um of $name"
    }
    lappend anchors $anchor
  }
  utl::info FLW 303 "$grid_islands islands on the ${pitch} um grid and [expr {[llength $anchors] - $grid_islands}] more for gaps"

  # The islands, placed at their anchors and legalized together; a cell
  # still out of reach of every spare then gets an island, up to three rounds
  set spares {}
  set index 0
  for {set round 0} {$round <= 3} {incr round} {
    foreach anchor $anchors {
      lappend spares {*}[make_island [format "%s%02d" $prefix $index] {*}$anchor $mix $tiehi $tielo]
      incr index
    }
    global_connect
    detailed_placement
    foreach inst $spares {
      $inst setPlacementStatus FIRM
    }
    set points [spare_points $prefix]
    set anchors {}
    set out_of_reach 0
    foreach cell [reach_cells $prefix] {
      lassign $cell name x y
      if {[nearest_distance $points $x $y] <= $reach} continue
      incr out_of_reach
      if {[nearest_distance $anchors $x $y] <= $pitch / 2.0} continue
      set free [free_area_bins $bin]
      set anchor [island_anchor $free $bin $x $y $need [expr {$reach / 2.0}]]
      if {$anchor eq ""} {
        utl::error FLW 302 "no room for a spare island within [expr {$reach / 2.0}] um of $name"
      }
      lappend anchors $anchor
    }
    utl::info FLW 306 "round $round: $index islands, $out_of_reach cells beyond $reach um of every spare"
    if {$out_of_reach == 0} break
  }
  if {$out_of_reach > 0} {
    utl::error FLW 307 "$out_of_reach cells are beyond $reach um of every spare after three added rounds"
  }

  set flops 0
  foreach inst $spares {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
  }
  utl::info FLW 304 "[llength $spares] spare cells in $index islands, $flops of them flops"
  return [llength $spares]
}

# The spare map: every spare with its island, function, master and place
# (um, lower left), and each island's cells' centre
proc write_spare_map {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix $::env(SPARE_PREFIX)
  set rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $prefix* $name]} continue
    if {![regexp "^(${prefix}\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" $name -> island function]} {
      utl::error FLW 305 "spare $name does not follow ${prefix}<island>_<function>_<n>"
    }
    set box [$inst getBBox]
    lappend rows [list $island $name $function [[$inst getMaster] getName] \
      [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]] \
      [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  set out [open $path w]
  puts $out "# Generated by flow/spares.tcl (write_spare_map): every spare cell of the database"
  puts $out "island\tname\tfunction\tmaster\tx\ty\tcx\tcy\tstatus\tdont_touch"
  foreach row [lsort -index 1 -dictionary $rows] {
    puts $out [join $row \t]
  }
  close $out
  return [llength $rows]
}
