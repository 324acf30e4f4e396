# Read-back of the netlists, the SDC of each mode and the SPEF on the final netlist
#   SESSION=func|shift|physical VIEWS=build/flow/views PORTS=ports.tsv openroad -exit scripts/check_views_netlist.tcl

# Targets
# The netlist, SDC and SPEF as handed off must time exactly as the block did
# when the views were written
set slack_tolerance_ps 0.5

set verdict NETLIST
source [file join [file dirname [info script]] check_views_common.tcl]

require_env {SESSION VIEWS PORTS TOP TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS SDC_FUNC SDC_SHIFT}
set session $::env(SESSION)
set views $::env(VIEWS)
set top $::env(TOP)
if {$session ni {func shift physical}} {
  report 0 setup "SESSION must be func, shift or physical, not $session"
  finish
}

set ports [dict map {name fields} [read_ports] { dict get $fields direction }]

# Kit views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message STA 1212
suppress_message STA 1140
# The physical netlist is read for its connections only
if {$session ne "physical"} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Netlist
set netlist [expr {$session eq "physical" ? "$views/${top}_physical.v" : "$views/$top.v"}]
set problems [problems_of {
  read_verilog $netlist
  link_design $top
}]
if {$session eq "physical"} {
  set problems [lsearch -all -inline -not -regexp $problems {ORD-2011\] LEF master \S+ has no liberty cell}]
}
report [expr {[llength $problems] == 0}] "netlist $session read" "$netlist[first_few $problems]"
set block [ord::get_db_block]
if {$block eq "NULL" || [catch {get_cells -quiet *} cells] || [llength $cells] == 0} {
  finish
}

# Ports against the RTL, and supplies only in the physical netlist
set netlist_ports [dict create]
set supplies {}
set wrong_direction {}
# A netlist names its supplies only as ports VDD and VSS
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} {
    lappend supplies $name
    continue
  }
  dict set netlist_ports $name 1
  if {[dict exists $ports $name] && [string tolower [$bterm getIoType]] ne [dict get $ports $name]} {
    lappend wrong_direction "$name [$bterm getIoType]"
  }
}
set missing [absent $ports $netlist_ports]
set extra [absent $netlist_ports $ports]
report [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $wrong_direction] == 0}] "netlist $session ports" \
  "[dict size $netlist_ports] ports, [llength $missing] RTL port bits missing[first_few $missing],\
  [llength $extra] not in the RTL[first_few $extra], [llength $wrong_direction] directions differ[first_few $wrong_direction]"
set expected_supplies [expr {$session eq "physical" ? {VDD VSS} : {}}]
report [expr {[lsort $supplies] eq $expected_supplies}] "netlist $session supplies" \
  "supply ports [expr {$supplies eq {} ? "none" : [lsort $supplies]}], expected [expr {$expected_supplies eq {} ? "none" : $expected_supplies}]"

# Cells: taps and fill only in the physical netlist, and there every supply
# pin on its net
set counts [dict create functional 0 CORE_SPACER 0 CORE_WELLTAP 0]
set masters [dict create]
set unpowered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    dict incr counts $type
  } else {
    dict incr counts functional
    dict set masters [$master getName] 1
  }
  if {$session eq "physical"} {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "COUNT functional [dict get $counts functional]"
if {$session eq "physical"} {
  report [expr {[dict get $counts CORE_SPACER] > 0 && [dict get $counts CORE_WELLTAP] > 0}] "netlist physical cells" \
    "[dict get $counts functional] functional cells, [dict get $counts CORE_WELLTAP] taps, [dict get $counts CORE_SPACER] fill"
  report [expr {[llength $unpowered] == 0}] "netlist physical supply pins" \
    "[llength $unpowered] supply pins off VDD and VSS[first_few $unpowered]"
  finish
}
report [expr {[dict get $counts CORE_SPACER] + [dict get $counts CORE_WELLTAP] == 0}] "netlist $session cells" \
  "[dict get $counts functional] functional cells, [dict get $counts CORE_WELLTAP] taps, [dict get $counts CORE_SPACER] fill"
set timed [dict create]
foreach cell [get_lib_cells */*] {
  dict set timed [get_name $cell] 1
}
set untimed [absent $masters $timed]
report [expr {[llength $untimed] == 0}] "netlist $session models" "[llength $untimed] cell types without a Liberty model[first_few $untimed]"

# SPEF: every net found, and its ports those of the RTL
set spef $views/$top.spef
set problems [problems_of {
  read_spef $spef
}]
report [expr {[llength $problems] == 0}] "spef read" "$spef[first_few $problems]"

# Drivers without parasitics are allowed only on nets that nothing loads,
# such as the unread inputs and the tree's dummy loads
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set output [utl::redirectStringEnd]
if {[regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $output -> unannotated partial]} {
  set loaded {}
  foreach line [split $output \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    set net [expr {[llength [get_pins -quiet $name]] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {[llength $net] == 0} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      lappend loaded $name
    }
  }
  report [expr {[llength $loaded] == 0 && $partial == 0}] "spef annotation" \
    "$unannotated drivers without parasitics, [llength $loaded] of them with loads[first_few $loaded], $partial partly annotated"
} else {
  report 0 "spef annotation" "report_parasitic_annotation gave no count: [string trim $output]"
}
if {$session eq "func"} {
  set names [dict create]
  set spef_ports [dict create]
  set channel [open $spef]
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET)\M} $line -> section]} {
      if {$section eq "D_NET"} break
      continue
    }
    if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
      dict set names $index $name
    } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])\M} $line -> name direction]} {
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      set name [string map {\\ ""} $name]
      dict set spef_ports $name [dict get {I input O output B inout} $direction]
    }
  }
  close $channel
  set wrong_direction {}
  dict for {name direction} $spef_ports {
    if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} {
      lappend wrong_direction "$name $direction"
    }
  }
  set missing [absent $ports $spef_ports]
  set extra [absent $spef_ports $ports]
  report [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $wrong_direction] == 0}] "spef ports" \
    "[dict size $spef_ports] ports, [llength $missing] RTL port bits missing[first_few $missing],\
    [llength $extra] not in the RTL[first_few $extra], [llength $wrong_direction] directions differ[first_few $wrong_direction]"
}

# SDC of the mode: reads clean, keeps the source's clocks and held ports,
# and times the netlist as the block was timed
set sdc $views/${top}_$session.sdc
set problems [problems_of {
  read_sdc $sdc
}]
report [expr {[llength $problems] == 0}] "sdc $session read" "$sdc[first_few $problems]"

proc source_constraints {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set clocks [dict create]
  foreach {- name period} [regexp -all -inline -line {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)} $text] {
    # A period set from a variable (core_clk's, from CLOCK_PERIOD) is
    # resolved the way the source sets it
    if {[regexp {^\$(\w+)$} $period -> variable]} {
      if {![regexp -line "^\\s*set\\s+$variable\\s+(\\S+)\\s*$" $text -> value]} {
        error "$file sets no $variable for the period of $name"
      }
      set period [subst $value]
    }
    if {![string is double -strict $period]} {
      error "$file gives $name the period '$period'"
    }
    dict set clocks $name $period
  }
  set held [dict create]
  foreach {- value names} [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $text] {
    foreach name $names {
      dict set held $name $value
    }
  }
  return [list $clocks $held]
}
lassign [source_constraints [expr {$session eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]] clocks held
set wrong {}
dict for {name period} $clocks {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] == 0} {
    lappend wrong "no clock $name"
  } elseif {abs([get_property $clock period] - $period) > 1e-3} {
    lappend wrong "$name period [get_property $clock period], source $period"
  }
}
foreach clock [all_clocks] {
  if {![dict exists $clocks [get_name $clock]]} {
    lappend wrong "clock [get_name $clock] not in the source"
  }
}
dict for {name value} $held {
  set port [get_ports -quiet $name]
  set actual [expr {[llength $port] ? [sta::pin_case_logic_value [sta::get_port_pin $port]] : "none"}]
  if {$actual ne $value} {
    lappend wrong "$name held at $actual, source $value"
  }
}
report [expr {[llength $wrong] == 0}] "sdc $session modes" \
  "clocks [dict keys $clocks], [dict size $held] ports held[first_few $wrong]"

set file $views/readback/${top}_$session.timing.tsv
if {![file exists $file]} {
  report 0 "sdc $session timing" "no block figures $file"
  finish
}
set channel [open $file]
gets $channel
set expected [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] check slack
  dict set expected $check $slack
}
close $channel
set wrong {}
set shown {}
foreach {check side} {setup max hold min} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
  lappend shown [format "%s %.2f ps" $check $slack]
  if {![dict exists $expected $check] || abs($slack - [dict get $expected $check]) > $slack_tolerance_ps} {
    lappend wrong [format "%s %.2f ps, block %s ps" $check $slack \
      [expr {[dict exists $expected $check] ? [dict get $expected $check] : "unknown"}]]
  }
}
report [expr {[llength $wrong] == 0}] "sdc $session timing" \
  "worst [join $shown {, }] at SS, as the block within $slack_tolerance_ps ps[first_few $wrong]"

finish
