# Legal placement and the placement targets
source flow/common.tcl

load_checkpoint $flow_dir/7_repair.odb

detailed_placement
optimize_mirroring
# The spare base's islands of spare cells (flow/spares.tcl)
if {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) ne ""} {
  source flow/spares.tcl
  create_spare_islands
  write_spare_map $report_dir/8_detail_place.spares.tsv
}
check_placement -verbose

global_connect
check_supplies
check_macros
check_scan_chains 8_detail_place

estimate_parasitics -placement
write_db $flow_dir/8_detail_place.odb
write_verilog $flow_dir/8_detail_place.v
report_stage 8_detail_place

# Placement targets: setup at the slow corner within 5% of the period, SLVT share
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set limit [expr {-0.05 * $::env(CLOCK_PERIOD)}]
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
set report [open $report_dir/8_detail_place_targets.rpt w]
puts $report [format "setup WNS %.1f ps against %.1f ps: %s" $worst $limit [expr {$worst >= $limit ? "met" : "MISSED"}]]
puts $report [format "SLVT %.1f%% of cells against %s%%: %s" $share $::env(SLVT_MAX_PCT) \
  [expr {$share <= $::env(SLVT_MAX_PCT) ? "met" : "MISSED"}]]
close $report
puts [exec cat $report_dir/8_detail_place_targets.rpt]
