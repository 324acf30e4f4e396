# Functional ECO of release 1.3 on release 1.2's final routed database, one
# step a session (ECO_STEP):
#   apply    remove the fill, apply the logic difference (ECO_PATCH, from
#            scripts/eco_diff.py), put the new flops on their clock nets and
#            scan chains, place the new cells near the cells they connect,
#            repair slew, setup and hold in the functional mode with every
#            start cell untouchable, legalize the new cells with every start
#            cell locked, destroy the touched nets' wires and route them
#            incrementally; writes ECO_OUT without fill
#   extract  parasitics of ECO_IN into ECO_SPEF, and nothing written back
#   hold     repair hold in ECO_MODE (func or shift) on ECO_SPEF in the
#            same way and route what it added; with ECO_FILL set, put the
#            fill back last; writes ECO_OUT
# The final database, its views and reports are written by flow/eco.tcl's
# final and report steps, unchanged from release 1.2.
#
# Release 1.2's flow scripts stay as they are, so that `make` rebuilds its
# database: this script repeats in its own terms the few steps of
# flow/eco.tcl that it needs (extraction, the incremental route and its
# marker count) instead of changing that file.
source flow/common.tcl
source flow/clock_tools.tcl
source flow/clock_groups.tcl
package require json

set step $::env(ECO_STEP)
set fill [expr {[info exists ::env(ECO_FILL)] && $::env(ECO_FILL)}]
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_IN)
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
set_parasitics_model
set block [ord::get_db_block]
set db [ord::get_db]

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}

# The database's name of a netlist name: odb keeps the brackets of
# register names escaped
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_name {name} {
  return "eco_[string trim [string map {. _ [ _ ] _ \\ {}} $name] _]"
}

# Cells at the start of the step, their masters, places and status
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc same_as_start {inst} {
  set name [$inst getName]
  if {![dict exists $::start $name]} {
    return 0
  }
  return [expr {[lrange [dict get $::start $name] 1 2] eq [$inst getLocation] &&
    [[$::db findMaster [lindex [dict get $::start $name] 0]] getWidth] == [[$inst getMaster] getWidth]}]
}

# The cells that the repair added take the ECO's prefix, so that the
# frozen check's exceptions name every added cell by one pattern
proc rename_added {} {
  set renamed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] || [string match eco_* $name] || [dict exists $::patch_registers $name]
      || [string match FILLER* [[$inst getMaster] getName]]} continue
    $inst rename eco_$name
    incr renamed
  }
  utl::info FLW 226 "$renamed cells of the repair renamed with the prefix eco_"
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

remove_fillers
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

if {$step eq "apply"} {
  set file [open $::env(ECO_PATCH)]
  set patch [json::json2dict [read $file]]
  close $file
  if {[llength [dict get $patch errors]] > 0} {
    utl::error FLW 200 "the patch has errors: [join [dict get $patch errors] {; }]"
  }

  # New cells: registers as scan flops under their reference names, gates
  # under eco_ names, each output on a net of its own
  set new_insts [dict create]
  set new_nets [dict create]
  set scan_enable [[$block findBTerm scan_enable] getNet]
  foreach entry [concat [dict get $patch added_registers] [dict get $patch cells]] {
    set name [dict get $entry name]
    set master_name [dict get $entry master]
    set register [regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFH\1} master_name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 201 "no master $master_name for $name"
    }
    # Registers keep the reference netlist's names, brackets escaped as
    # odb keeps them
    set inst_name [expr {$register ? [string map {[ \\[ ] \\]} $name] : [eco_name $name]}]
    if {[find_inst $inst_name] ne "NULL"} {
      utl::error FLW 202 "cell $inst_name is already in the database"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    dict set new_insts $name $inst
    foreach pin [dict get $entry outputs] {
      set net [odb::dbNet_create $block [eco_name $name]_$pin]
      [$inst findITerm $pin] connect $net
      dict set new_nets $name.$pin $net
    }
    if {$register} {
      [$inst findITerm SE] connect $scan_enable
    }
  }
  utl::info FLW 203 "[dict size $new_insts] cells created"

  proc source_net {source} {
    upvar new_nets new_nets
    if {[dict exists $source new]} {
      return [dict get $new_nets [dict get $source new].[dict get $source pin]]
    }
    if {[dict exists $source port]} {
      set name [dict get $source port]
      set bterm [$::block findBTerm "$name\[[dict get $source index]\]"]
      if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm $name]
      }
      if {$bterm eq "NULL"} {
        utl::error FLW 204 "no port $name\[[dict get $source index]\]"
      }
      # An input port drives its buffer alone, with the hold cells before
      # it: the logic reads the end of that chain
      set net [$bterm getNet]
      for {set i 0} {$i < 20} {incr i} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
      return $net
    }
    foreach key {cell clock_of} {
      if {[dict exists $source $key]} {
        set inst [find_inst [dict get $source $key]]
        if {$inst eq "NULL"} {
          if {[dict exists $source net] && [$::block findNet [dict get $source net]] ne "NULL"} {
            return [$::block findNet [dict get $source net]]
          }
          utl::error FLW 205 "no cell [dict get $source $key] in the database"
        }
        set net [[$inst findITerm [dict get $source pin]] getNet]
        if {$net eq "NULL"} {
          utl::error FLW 206 "[dict get $source $key]/[dict get $source pin] has no net"
        }
        return $net
      }
    }
    utl::error FLW 207 "unknown source $source"
  }

  # Inputs of the new cells
  foreach entry [concat [dict get $patch added_registers] [dict get $patch cells]] {
    set inst [dict get $new_insts [dict get $entry name]]
    dict for {pin source} [dict get $entry pins] {
      set net [source_net $source]
      [$inst findITerm $pin] connect $net
      touch $net
      if {[dict exists $source clock_of]} {
        utl::info FLW 208 "[$inst getName] joins clock net [$net getName] of [dict get $source clock_of]"
      }
    }
  }

  # Rewired pins of kept cells; the old nets they leave are swept below
  set left {}
  foreach entry [dict get $patch rewires] {
    set inst [find_inst [dict get $entry cell]]
    if {$inst eq "NULL"} {
      utl::error FLW 209 "rewired cell [dict get $entry cell] is not in the database"
    }
    set iterm [$inst findITerm [dict get $entry pin]]
    set old [$iterm getNet]
    set net [source_net [dict get $entry to]]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend left [$old getName]
      touch $old
    }
    $iterm connect $net
    touch $net
  }
  utl::info FLW 210 "[llength [dict get $patch rewires]] pins rewired"

  # Logic that no longer drives anything: the patch's swept cells and the
  # buffers, hold cells and gates of the database between them and the
  # rewired pins
  set before [llength [$block getInsts]]
  set removed {}
  set queue [lsort -unique $left]
  while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|ICG|TAP|FILL)} $master]} {
      utl::error FLW 211 "[$driver getName] ($master) would be left without loads"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
        utl::error FLW 225 "[$driver getName] ($master), which a port drives, would be left without loads"
      }
    }
    set outputs [lsearch -all [lmap pin [$driver getITerms] { $pin isOutputSignal }] 1]
    if {[llength $outputs] != 1} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
        touch [$iterm getNet]
      }
    }
    lappend removed "[$driver getName] $master"
    dict unset ::touched $name
    # The timer's commands, so that its graph keeps no pin of theirs
    delete_instance [$driver getName]
    delete_net $name
  }
  set file [open $report_dir/21_eco_removed.txt w]
  puts $file "# Generated by flow/eco_functional.tcl (apply step): cells removed from release 1.2's database"
  puts $file [join [lsort $removed] \n]
  close $file
  utl::info FLW 212 "[llength $removed] cells without loads removed"
  set kept {}
  foreach name [lsort [dict get $patch removed]] {
    set inst [find_inst $name]
    if {$inst eq "NULL"} continue
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm} {
          lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
    }
    lappend kept "$name (loads [join $loads {, }])"
  }
  if {[llength $kept] > 0} {
    utl::error FLW 213 "cells that the patch sweeps are still in the database: [join $kept {; }]"
  }

  # Scan: each new flop goes into the chain link that passes nearest, among
  # the links whose two flops share its clock net, else its clock
  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  # Place each new cell at the mean of the placed cells and ports it
  # connects to, nearest first: registers, then gates in the patch's order,
  # twice, so that gates between new cells settle between them
  proc place_near {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$net getName] eq [[[$::block findBTerm scan_enable] getNet] getName]} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || ![$cell isPlaced]} continue
        lassign [center $cell] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      return 0
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 1
  }
  set order [concat [dict get $patch added_registers] [dict get $patch cells]]
  foreach pass {1 2} {
    foreach entry $order {
      place_near [dict get $new_insts [dict get $entry name]]
    }
  }
  foreach entry $order {
    set inst [dict get $new_insts [dict get $entry name]]
    if {![$inst isPlaced]} {
      utl::error FLW 214 "[$inst getName] connects to no placed cell"
    }
  }

  proc clock_root_name {net} {
    # The clock a clock net belongs to, as the timer sees it
    set pins [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]]
    foreach pin $pins {
      set clocks [get_property -quiet $pin clocks]
      if {[llength $clocks] > 0} {
        return [get_property [lindex $clocks 0] full_name]
      }
    }
    return ""
  }
  set links {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_insts [$inst getName]]} continue
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL"} continue
    # Trace SI back through buffers and hold cells to the previous flop
    set net $si
    set previous ""
    for {set i 0} {$i < 20} {incr i} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDFH* $master]} {
        set previous $cell
        break
      }
      if {![regexp {^(BUF|HB)} $master]} break
      set net [[$cell findITerm A] getNet]
    }
    if {$previous ne ""} {
      lappend links [list $previous $inst]
    }
  }
  set file [open $report_dir/21_eco_scan.txt w]
  puts $file "# Generated by flow/eco_functional.tcl (apply step): the chain link that each new flop joined"
  puts $file "flop\tafter\tbefore\tdetour_um\tclock_net"
  foreach entry [dict get $patch added_registers] {
    set inst [dict get $new_insts [dict get $entry name]]
    set clock_net [[$inst findITerm CLK] getNet]
    set here [center $inst]
    set best ""
    set best_cost 1e18
    foreach same_net {1 0} {
      foreach link $links {
        lassign $link from to
        set from_net [[$from findITerm CLK] getNet]
        set to_net [[$to findITerm CLK] getNet]
        if {$same_net} {
          if {$from_net ne $clock_net || $to_net ne $clock_net} continue
        }
        set cost [expr {[distance [center $from] $here] + [distance $here [center $to]] - [distance [center $from] [center $to]]}]
        if {$cost < $best_cost} {
          set best $link
          set best_cost $cost
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      utl::error FLW 215 "no scan chain link for [$inst getName]"
    }
    lassign $best from to
    set links [lsearch -all -inline -not -exact $links $best]
    # to.SI's net now feeds the new flop; the new flop's output feeds to.SI
    set to_si [$to findITerm SI]
    set link_net [$to_si getNet]
    [$inst findITerm SI] connect $link_net
    $to_si disconnect
    $to_si connect [[$inst findITerm QN] getNet]
    touch $link_net
    touch [[$inst findITerm QN] getNet]
    lappend links [list $from $inst] [list $inst $to]
    puts $file [format "%s\t%s\t%s\t%.2f\t%s" [$inst getName] [$from getName] [$to getName] \
      [expr {$best_cost / double([$block getDbUnitsPerMicron])}] [$clock_net getName]]
    utl::info FLW 216 "[$inst getName] joins the scan chain between [$from getName] and [$to getName]"
  }
  close $file
  set ::new_cells [dict values $new_insts]
  set mode func
} else {
  set ::new_cells {}
  set mode $::env(ECO_MODE)
}

# Constraints and parasitics once the netlist is complete, so that the
# SDC's patterns take the new flops
read_mode_constraints $mode $::flow_dir/eco_${mode}_flow.sdc
read_routed_parasitics $::env(ECO_SPEF)
set tag [expr {$step eq "apply" ? "21_eco_apply" : "22_eco_hold_$mode"}]
report_stage ${tag}_before
report_hold ${tag}_before

# Repair on the ECO's nets alone, every other net held: in the apply step
# the nets that it touched, in a hold step those that the earlier steps
# touched (ECO_SCOPE, their lists). In the apply step the new nets have no
# parasitics yet, so the resizer gets the placement's estimate for every
# net; a hold step times the extracted parasitics of ECO_SPEF. The
# extraction after each route judges.
set scope [dict create]
if {$step eq "apply"} {
  estimate_parasitics -placement
  set scope $touched
} else {
  foreach list_file $::env(ECO_SCOPE) {
    set file [open $list_file]
    foreach name [split [read $file] \n] {
      if {$name ne "" && [string index $name 0] ne "#"} {
        dict set scope $name 1
      }
    }
    close $file
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $scope [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
utl::info FLW 227 "$step: repair on [expr {[llength [$block getNets]] - [llength $held_nets]}] nets, [llength $held_nets] held"
# A start cell may only be sized within its footprint, so that it keeps its
# place; the resizer can't buffer a net whose loads it may not touch, so
# start cells are held by the footprint and not by dont_touch
if {$step eq "apply"} {
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION) -match_cell_footprint
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION) \
    -match_cell_footprint -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}
repair_hold $::env(ECO_HOLD_MARGIN)
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalize the new cells alone: every start cell is locked
set locked {}
set moved {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} continue
  if {![same_as_start $inst]} {
    lappend moved [$inst getName]
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $moved] > 0} {
  utl::error FLW 217 "start cells moved or widened by the repair: [join [lrange $moved 0 19] {, }]"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![same_as_start $inst]} {
    utl::error FLW 218 "start cell [$inst getName] moved in legalization"
  }
}
utl::info FLW 219 "$step: [llength $added] cells added in this step; [dict size $touched] nets touched"

# Route the touched nets again, the guides of every other net kept
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
if {[dict size $touched] == 0} {
  utl::info FLW 224 "$step: nothing to route again"
  set file [open $report_dir/${tag}_nets.txt w]
  puts $file "# Generated by flow/eco_functional.tcl ($step step): no net was routed again"
  close $file
  if {$fill} {
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
  }
  global_route -end_incremental -allow_congestion
  set ::patch_registers [dict create]
  rename_added
  global_connect
  check_supplies
  check_scan_chains $tag
  write_db $::env(ECO_OUT)
  exit
}
set nets [dict values $touched]
destroy_wires $nets
set file [open $report_dir/${tag}_nets.txt w]
puts $file "# Generated by flow/eco_functional.tcl ($step step): nets whose wires were destroyed and routed again"
puts $file [join [lsort [dict keys $touched]] \n]
close $file
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/$tag.congestion.rpt

# The marker report is removed first, so that the count below is of this
# call's last iteration and of nothing older
set retries 0
while {1} {
  file delete -force $report_dir/$tag.drc.rpt
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
      -output_drc $report_dir/$tag.drc.rpt \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [lsort -unique [regexp -all -inline -line {DRT-1231\] Pin \S+} $output]]
  if {[llength $pins] == 0 || $retries >= $::env(ECO_ACCESS_RETRIES)} {
    utl::error FLW 220 "$step: detailed routing failed: $message"
  }
  incr retries
  # A pin without access: the nets of its cell and of the cells beside it
  # are routed again too
  set cells {}
  foreach pin $pins {
    regexp {Pin (\S+)/[^/]+$} $pin -> name
    set inst [find_inst [string map {\\ ""} $name]]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  set more {}
  foreach inst [concat $cells [abutting_cells $cells]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
        touch $net
        lappend more $net
      }
    }
  }
  destroy_wires $more
  utl::warn FLW 221 "$step: no access to [llength $pins] pins ([join $pins {, }]); retry $retries with [llength $more] more nets"
}
set iterations [regexp -all -inline -line {Number of violations = [0-9]+} $output]
set last [lindex [split [lindex $iterations end] =] end]
set markers 0
if {[file exists $report_dir/$tag.drc.rpt]} {
  set file [open $report_dir/$tag.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
utl::info FLW 222 "$step: detailed routing left $markers markers in its report; its last iteration counted [string trim $last]"
if {$markers > 0} {
  utl::error FLW 223 "$step: the route left $markers markers ($report_dir/$tag.drc.rpt)"
}

set ::patch_registers [dict create]
if {[info exists patch]} {
  foreach entry [dict get $patch added_registers] {
    dict set ::patch_registers [[dict get $new_insts [dict get $entry name]] getName] 1
  }
}
rename_added
if {$fill} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
}
global_connect
check_supplies
check_scan_chains $tag
write_db $::env(ECO_OUT)
