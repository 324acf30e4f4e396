# Clock groups: the clock gates cloned by placement cluster and the
# free-running registers behind clock buffers, ahead of scan stitching and
# the tree.
#
# The tree builder builds a subtree below each clock gate, treats the gates as the sinks of a trunk, and pads
# the shallower subtrees up to the deepest with delay buffers. In full-05 the
# deepest subtrees were the big gates' (1,986 registers behind one gate, 469
# behind each lane group gate, three buffer levels below the gate), and the
# 368 free-running registers, which hung on the port beside the gates, got a
# 12-deep delay chain (246 ps) to match them. Cloning each big gate by
# placement cluster and putting the free-running registers behind clock
# buffers at the same level gives every branch the same structure: the
# trunk, one cell, and a subtree of at most CLOCK_GROUP_SIZE registers.

# The input pins that a net drives
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins split into groups of at most max pins, each within a box of at most
# span on its longer side (database units), by halving along the longer
# side of their bounding box, so that each group is one placement cluster
proc split_by_location {iterms max span} {
  set points [lmap iterm $iterms { concat [list $iterm] [iterm_center $iterm] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || ([llength $iterms] <= $max && max($width, $height) <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  # Halves whose sizes are multiples of max where they can be, so that the
  # groups come out even
  set groups [expr {max(2, ([llength $iterms] + $max - 1) / $max)}]
  set first [expr {([llength $iterms] * ($groups / 2)) / $groups}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $max $span] \
    [split_by_location [lrange $sorted $first end] $max $span]]
}

proc group_centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Place a new cell with its center at a point; detailed placement legalizes it
proc place_at {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Clone every clock gate whose loads are more than max pins or spread
# wider than span (um), one clone for each placement cluster of its loads.
# The clones share the gate's clock, enable
# and test enable nets, so every register keeps its enable. Returns the
# number of clones.
proc clone_clock_gates {max span} {
  set block [ord::get_db_block]
  set span [expr {round($span * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set out_net [[$gate findITerm GCLK] getNet]
    if {$out_net eq "NULL"} continue
    set loads [net_loads $out_net]
    set groups [split_by_location $loads $max $span]
    if {[llength $groups] == 1} continue
    place_at $gate [group_centroid [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$out_net getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      place_at $clone [group_centroid $group]
      incr count
    }
    utl::info FLW 140 "[$gate getName]: [llength $loads] loads in [llength $groups] groups"
  }
  return $count
}

# Nets that clock registers directly from the clock port or from a logic
# cell that is neither a buffer nor a clock gate (the test clock mux, whose
# output clocks the free-running APB registers)
proc free_register_nets {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|ICG|BUF|INV|TIE|TAP|FILL|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [net_loads [$iterm getNet]] {
        if {[regexp {^(SDFH|DFF)} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
          lappend nets [$iterm getNet]
          break
        }
      }
    }
  }
  return $nets
}

# Put the registers that a net clocks directly behind clock buffers, one for
# each placement cluster of at most max within span (um), so that they hang
# on the trunk at the gates' level. Returns the buffers.
proc buffer_free_registers {net buffer max span} {
  set block [ord::get_db_block]
  set span [expr {round($span * [$block getDbUnitsPerMicron])}]
  set registers {}
  foreach iterm [net_loads $net] {
    if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    return {}
  }
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    utl::error FLW 141 "no master $buffer"
  }
  set buffers {}
  set index 0
  set base [string map {\\ "" [ _ ] _ . _} [$net getName]]
  foreach group [split_by_location $registers $max $span] {
    lappend buffers [buffer_group $master "free_clock_root_${base}_$index" "free_clock_${base}_$index" $net $group]
    incr index
  }
  utl::info FLW 142 "[llength $registers] registers on [$net getName] behind [llength $buffers] clock buffers"
  return $buffers
}

# A clock buffer, named inst_name, from net to a new clock net, net_name,
# that takes over the given load pins, placed at their centroid
proc buffer_group {master inst_name net_name net group} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $inst_name]
  set out [odb::dbNet_create $block $net_name]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $out
  }
  place_at $inst [group_centroid $group]
  return $inst
}

# The output pin that drives a net, or "" where none does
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

# The clock group of a register: the cell that drives its clock pin (a
# clock gate, a clone, a free-running clock buffer or the test clock mux),
# or the port
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [expr {$net eq "NULL" ? "none" : "net [$net getName]"}]
  }
  return [[$driver getInst] getName]
}
