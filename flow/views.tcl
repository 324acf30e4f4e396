# Hand-off views of the routed block, one corner a session
source flow/common.tcl

# With both corners loaded, the fast view takes the slow clock-to-output and
# hides hold misses at the top, so each corner is written alone
set corner $::env(VIEW_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
define_corners $corner
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $flow_dir/final.odb

set ::clock_tree_built 1
read_constraints
read_spef $flow_dir/final.spef

set views $flow_dir/views
file mkdir $views
write_timing_model -corner $corner -library_name ${::env(TOP)}_$corner $views/${::env(TOP)}_$corner.lib

# Corner-free views once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
  write_verilog $views/$::env(TOP).v
  file copy -force $flow_dir/final.spef $views/$::env(TOP).spef
  write_sdc -no_timestamp $views/$::env(TOP)_func.sdc
}
