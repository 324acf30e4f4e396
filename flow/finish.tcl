# Fill and the checks of the routed database
source flow/common.tcl

set ::clock_tree_built 1
load_checkpoint $flow_dir/12_detail_route.odb

# Fill every free site; the taps stay where they are
filler_placement $::env(FILL_CELLS)
check_placement -verbose

global_connect
check_supplies
check_macros
check_scan_chains 13_finish

write_db $flow_dir/13_finish.odb
