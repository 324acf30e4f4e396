# tau_engine functional mode, in ps and fF

# Clocks
# core_clk's period in ps comes from the environment's CLOCK_PERIOD: the
# flow's setting of each speed grade (flow/settings.mk, flow/grade_1125.mk)
# or the sign-off configuration's [[mode]] vars. Every one-period bound
# below follows it, and a session without it stops here.
set core_period $::env(CLOCK_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagated once the flow has built the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# test_mode low keeps tau_clock_mux on pclk, so the APB interface runs on its
# own clock and core_clk stops at the mux. The mux is selected from the port
# alone and its cells are never named, so this holds before and after the
# clock tree.
set_case_analysis 0 [get_ports test_mode]
# scan_enable low selects the data input of every scan flop and leaves each
# clock gate to its own enable
set_case_analysis 0 [get_ports scan_enable]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram macros have only a typical view, so they take 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_32x46 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_32x46 */fakeram_256x128}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which is
# the clock port itself until the tree is built
source /opt/signoff/sdc.tcl

# Candidate stream
set core_outside [at_mean_arrival core_clk]
set candidate_inputs [get_ports {cand_tdata* cand_tvalid cand_tlast}]
set_input_delay {*}$core_outside -max 470 $candidate_inputs
set_input_delay {*}$core_outside -min 0 $candidate_inputs
set_output_delay {*}$core_outside -max 470 [get_ports cand_tready]
set_output_delay {*}$core_outside -min 0 [get_ports cand_tready]

# Tau stream
set tau_outputs [get_ports {tau_tdata* tau_tvalid tau_tlast}]
set_output_delay {*}$core_outside -max 380 $tau_outputs
set_output_delay {*}$core_outside -min 0 $tau_outputs
set_input_delay {*}$core_outside -max 380 [get_ports tau_tready]
set_input_delay {*}$core_outside -min 0 [get_ports tau_tready]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan
# scan_out follows the last flop of its chain and scan_in reaches only scan
# inputs, which scan_enable deselects in this mode. Neither carries data
# here, so they get a small budget of their own and the chain ends may sit
# anywhere along the south edge.
set_input_delay {*}$core_outside -max 100 [get_ports {scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core_outside -max 100 [get_ports {scan_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out*}]

# The stitch order puts the pclk flops at the head of a chain that holds
# both kinds, so a chain crosses clocks twice at most: from scan_in, timed
# on core_clk, into its first pclk flop, and from its last pclk flop into
# the first core_clk flop. scan_enable deselects every scan input in this
# mode, so these links carry no data. They get the APB crossing's
# one-period bound in each direction instead of the nearest edge pair of
# the two clocks, and no hold check, since the clocks share no edge. The
# bounds name the pclk flops and their scan inputs rather than passing
# through every scan input, which would slow the timer down badly. The scan
# inputs exist once the flow has swapped in scan flops, so synthesis reads
# this section with nothing to match.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs] > 0} {
  set pclk_flops [all_registers -clock pclk]
  set pclk_scan_inputs [get_pins -quiet -of_objects $pclk_flops -filter "name == SI"]
  set on_pclk [dict create]
  foreach pin $pclk_scan_inputs {
    dict set on_pclk [get_full_name $pin] 1
  }
  set core_scan_inputs {}
  foreach pin $scan_inputs {
    if {![dict exists $on_pclk [get_full_name $pin]]} {
      lappend core_scan_inputs $pin
    }
  }
  set_max_delay $core_period -ignore_clock_latency -from $pclk_flops -to $core_scan_inputs
  set_false_path -hold -from $pclk_flops -to $core_scan_inputs
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $pclk_scan_inputs
  set_false_path -hold -from [get_clocks core_clk] -to $pclk_scan_inputs
}

# Resets
# Both resets are asynchronous and go to the first stage of their reset
# synchronizer. core_rst_n also forces cand_tready and tau_tvalid low through
# a gate each, and the merge and the sorter must see those fall in the cycle
# in which they see the reset, so one core_clk period bounds it and the 470
# and 380 ps output budgets of the streams count inside that period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# presetn gates apb_pready in the same way, and the master samples it on
# pclk, so one pclk period bounds it with the 5 ns output budget inside
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# A synchronized reset has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# APB crossing
# REQ and the held write, address and data go from pclk flops to core_clk.
# The core acts on them two core_clk cycles after its synchronizer has seen
# REQ, so a bound of one core_clk period leaves the held values a full cycle
# to settle before they are used, and keeps REQ itself short.
set request_flops [get_cells {u_apb_if.req*}]
set_max_delay $core_period -ignore_clock_latency -from $request_flops -to [get_clocks core_clk]
# Crossing paths have no common clock edge, so no hold check applies
set_false_path -hold -from $request_flops -to [get_clocks core_clk]

# ACK, READY, the held response and the core's synchronized REQ go back from
# core_clk flops to pclk. The same one-period bound holds them well inside
# the two pclk cycles that the ACK synchronizer takes.
set response_flops [get_cells {u_regs.ack* u_regs.ready* u_regs.response_* u_regs.u_req_sync.stage2_reg}]
set_max_delay $core_period -ignore_clock_latency -from $response_flops -to [get_clocks pclk]
# Crossing paths have no common clock edge, so no hold check applies
set_false_path -hold -from $response_flops -to [get_clocks pclk]
