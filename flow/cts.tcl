# Clock trees, then setup and hold repair with propagated clocks
source flow/common.tcl
source flow/clock_tools.tcl

load_checkpoint $flow_dir/8_detail_place.odb

# The platform estimates clock wires at 51 ohm/um, which overbuilds the tree
# and makes its insertion delay look far longer than routed M5 gives
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The test clock mux's core_clk input is left off the tree. The builder
# would balance it against the core_clk registers with a chain of delay
# buffers, and in shift mode the pclk flops behind it would then be clocked
# about 450 ps after the rest of their chains.
set test_mux_input [test_mux_clock_input]
$test_mux_input disconnect

# Every core_clk clock gate on CLOCK_GATE_CELL (flow/clock_tools.tcl says
# why); on the SRAM gates this gives the macros their lead
size_clock_gates $::env(CLOCK_GATE_CELL)
detailed_placement

# Leaf level by script, in LVT, each buffer sized from its net's load
# (flow/clock_tools.tcl says why); the builder then builds only the trunk
# from the clock ports to the clock gates and group buffers
set leaf_buffers [build_leaf_level $::env(CLOCK_LEAF_BUFFER) $::env(CLOCK_LEAF_SIZE) $::env(CLOCK_LEAF_SPAN)]
detailed_placement
size_leaf_buffers $leaf_buffers $::env(CLOCK_LEAF_MASTERS)
detailed_placement
set trunk_nets [trunk_clock_nets]
utl::info FLW 164 "tree builder on the trunk nets: $trunk_nets"

# Tree. The clock gates were cloned by placement cluster and the
# free-running registers put behind clock buffers before scan stitching
# (flow/clock_groups.tcl), so every branch below the trunk is one cell (a
# gate or group buffer) over one level of leaf buffers. The builder's own latency
# balancing is off (-no_insertion_delay): it padded the trunk with delay
# buffers up to the slowest branch, and balance_clock_groups below pads the
# early groups alone, at their clock input. The builder's dummy loads (791
# cells on full-06's placement) are left out: without them the late arrival
# at SS came out 254.2 ps mean and 58.0 ps apart against 255.8 and 57.5, the
# branch means 28.7 ps apart against 35.0, and the tree stage's estimate of
# clock power 10% lower (trial-07).
clock_tree_synthesis \
  -clk_nets $trunk_nets \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -apply_ndr none
repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Propagated clocks from here on; the port budgets count from the tree's
# mean arrival, so the SDC is read again after each change to the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latencies 9_cts_built
report_clock_branches 9_cts_built
utl::info FLW 150 "[balance_clock_groups $::env(CLOCK_BALANCE_PERCENTILE) $::env(CLOCK_BALANCE_TOLERANCE) \
  $::env(CLOCK_BALANCE_BUFFER) $::env(CLOCK_BALANCE_PASSES)] clock buffers balance the clock groups"
attach_test_mux_clock $test_mux_input
read_constraints
estimate_parasitics -placement
report_clock_latencies 9_cts_tree
report_clock_branches 9_cts_tree
report_stage 9_cts_tree
write_db $flow_dir/9_cts_tree.odb

# The SRAM clock pins lead the registers' mean by the gate's speed alone:
# the macros' input hold, which the lead covers, and their read paths are
# read from the repair below. Moving the SRAM gates to trunk taps 60 ps
# earlier (within 60 um) loaded the upper trunk and made every register
# 16 ps later (trial-06).
utl::info FLW 153 [format "SRAM clock pins lead the core_clk registers' mean by %.1f ps" [macro_clock_lead]]

# Repair at both corners
repair_design -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_scan_chains 9_cts

estimate_parasitics -placement
write_db $flow_dir/9_cts.odb
report_stage 9_cts
report_hold 9_cts
