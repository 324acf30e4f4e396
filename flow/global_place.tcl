# Global placement, pins placed again once the cells have settled
source flow/common.tcl

set scan_unstitched 1
load_checkpoint $flow_dir/4_scan_swap.odb

set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
if {![info exists ::env(PLACE_START)] || $::env(PLACE_START) eq ""} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
  source $flow_dir/2_floorplan_pins.tcl
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
} else {
  # A grade on release 1.2's footprint (doc/plan.rst, Release 1.5) starts
  # from release 1.2's placement: its named cells (registers and clock
  # gates) go where release 1.2's global placement put them. Incremental
  # placement holds them while it places the rest around them, then lets
  # every cell move. Its pins are fixed, so no pass without them is needed.
  source flow/place_start.tcl
  place_start $::env(PLACE_START)
  global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
}

# Timing-driven placement adds buffers, which need their supplies
global_connect
check_supplies 0

estimate_parasitics -placement
write_db $flow_dir/5_global_place.odb
report_stage 5_global_place
