# Fill, the final database, netlist and parasitics
source flow/common.tcl
source flow/clock_tools.tcl

set ::clock_tree_built 1
load_checkpoint $flow_dir/12_detail_route.odb

# Fill every free site; the taps stay where they are
filler_placement $::env(FILL_CELLS)
check_placement -verbose

global_connect
check_supplies
check_macros
check_scan_chains final

# The database and DEF go out ahead of extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# The kit has one set of extraction rules, used for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef

report_stage final
report_hold final
report_clock_latencies final
report_clock_skew -digits 1 > $report_dir/final.skew.rpt
