# Global routing, then repair on routed parasitics
source flow/common.tcl
source flow/clock_tools.tcl

set ::clock_tree_built 1
load_checkpoint $flow_dir/10_shift_hold.odb

# M1 carries the followpins and cell pins, so signals start on M2
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 100 -congestion_report_file $report_dir/11_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 11_global_route_before_repair
report_hold 11_global_route_before_repair

# Repair with the routes kept, and only the changed nets routed again
global_route -start_incremental
# Routed wires load nets more than the global routes do, so slew and
# capacitance are repaired with a margin
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) \
  -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/11_global_route.congestion_after_repair.rpt

global_connect
check_supplies 0
check_scan_chains 11_global_route

estimate_parasitics -global_routing
write_db $flow_dir/11_global_route.odb
report_stage 11_global_route
report_hold 11_global_route
report_clock_latencies 11_global_route
