# Timing ECO on the routed database: repair on extracted parasitics, then
# route again only the nets whose cells were added, moved or resized
source flow/common.tcl
source flow/clock_tools.tcl

set ::clock_tree_built 1
load_checkpoint $flow_dir/13_finish.odb

# The database and DEF go out ahead of any extraction, which drops the
# router's patches from what write_def sees. A repair below writes them again.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# The kit has one set of extraction rules, used for both corners. The SPEF
# is read back so that both corners are annotated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/14_eco_before.spef
read_spef $flow_dir/14_eco_before.spef
report_stage 14_eco_before
report_hold 14_eco_before

# Only a database that misses its margins is repaired
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set repair [expr {$::env(ECO_REPAIR) && ($setup_slack < 0 || $hold_slack < 0)}]
utl::info FLW 71 [format "routed setup slack %.1f ps, hold slack %.1f ps: %s" $setup_slack $hold_slack \
  [expr {$repair ? "repairing" : "no repair"}]]

if {$repair} {
  # Cells as routed
  set block [ord::get_db_block]
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair with margins that cover the difference between this extraction and sign-off's
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
  detailed_placement

  # Wires of every net on a changed cell go, so that the router connects the new pins
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 70 "$changed cells added, moved or resized; [dict size $nets] nets to route again"
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/14_eco.congestion.rpt

  detailed_route \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -output_drc $report_dir/14_eco.drc.rpt \
    -verbose 1
  filler_placement $::env(FILL_CELLS)
}

check_placement -verbose
global_connect
check_supplies
check_macros
check_scan_chains final

if {$repair} {
  write_db $flow_dir/final.odb
  write_def $flow_dir/final.def
  write_verilog $flow_dir/final.v
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef

report_stage final
report_hold final
report_clock_latencies final
report_clock_skew -digits 1 > $report_dir/final.skew.rpt
