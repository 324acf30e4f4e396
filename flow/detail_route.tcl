# Detailed routing
source flow/common.tcl

set ::clock_tree_built 1
load_checkpoint $flow_dir/11_global_route.odb

# The layers come from set_routing_layers in load_checkpoint
detailed_route \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -output_drc $report_dir/12_detail_route.drc.rpt \
  -verbose 1

# The router's own count of what is left
set markers 0
if {[file exists $report_dir/12_detail_route.drc.rpt]} {
  set file [open $report_dir/12_detail_route.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
utl::info FLW 60 "detailed routing left $markers violation markers"

write_db $flow_dir/12_detail_route.odb
