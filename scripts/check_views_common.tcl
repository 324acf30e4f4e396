# Shared by the view read-back sessions (check_views_macro.tcl and
# check_views_netlist.tcl): PASS and FAIL lines, the verdict, and the RTL's
# port list. A session sets ::verdict (MACRO or NETLIST) before sourcing.

set failures 0

proc report {passed name detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts [expr {$::failures == 0 ? "$::verdict PASS" : "$::verdict FAIL"}]
  exit [expr {$::failures > 0}]
}

# Names of the first dictionary that the second lacks
proc absent {names others} {
  set result {}
  foreach name [dict keys $names] {
    if {![dict exists $others $name]} {
      lappend result $name
    }
  }
  return [lsort $result]
}

# Up to five names after a colon
proc first_few {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return ": [join $shown {, }]"
}

# Runs a script and returns the tool's warnings and errors, with the error
# that stopped it if any
proc problems_of {script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} message]
  set output [utl::redirectStringEnd]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $output]
  if {$failed} {
    lappend problems $message
  }
  return $problems
}

# A session without one of its settings fails at once
proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      report 0 setup "$name is not set"
      finish
    }
  }
}

# The RTL's ports (PORTS, a table with a header line): name to a dictionary
# of direction, bus, index, side and timing
proc read_ports {} {
  set ports [dict create]
  set channel [open $::env(PORTS)]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name direction bus index side timing
    dict set ports $name [dict create direction $direction bus $bus index $index side $side timing $timing]
  }
  close $channel
  if {[dict size $ports] == 0} {
    report 0 setup "$::env(PORTS) lists no ports"
    finish
  }
  return $ports
}
