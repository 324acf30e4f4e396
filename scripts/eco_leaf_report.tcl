# One line for each clock leaf net that the ECO's new flops joined: its
# driver, sink count, the driver's output slew and the mean clock arrival
# at its sinks, at SS in the functional mode with routed parasitics (env
# ODB, SPEF, LABEL, NETS: leaf net names; REPORT: appended to). Run once on
# release 1.2's final database and once on the ECO's.
source flow/common.tcl
source flow/clock_tools.tcl
source flow/clock_groups.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(ODB)
set_parasitics_model
read_mode_constraints func $::flow_dir/eco_leaf_func.sdc
read_routed_parasitics $::env(SPEF)
set block [ord::get_db_block]
set out [open $::env(REPORT) a]
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 230 "no net $name in $::env(ODB)"
  }
  set driver [net_driver $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [sta_pin $iterm]
    }
  }
  set pin [sta_pin $driver]
  puts $out [format "%s\t%s\t%s\t%d\t%.1f\t%.1f" $::env(LABEL) $name [[$driver getInst] getName] [llength $sinks] \
    [get_property $pin slew_max_rise] [mean_arrival $sinks]]
}
close $out
