# Clock groups, then scan chains stitched by location and clock group
source flow/common.tcl
source flow/clock_groups.tcl

set scan_unstitched 1
load_checkpoint $flow_dir/5_global_place.odb

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# The clock gates are cloned by placement cluster and the free-running
# registers put behind clock buffers here, once the placement is known and
# before the chains are stitched, so that a chain can keep to one clock
# group (flow/clock_groups.tcl says why)
set group_size $::env(CLOCK_GROUP_SIZE)
if {$group_size > 0} {
  utl::info FLW 144 "[clone_clock_gates $group_size $::env(CLOCK_GROUP_SPAN)] clock gate clones"
  foreach net [free_register_nets core_clk] {
    buffer_free_registers $net $::env(CLOCK_GROUP_BUFFER) $group_size $::env(CLOCK_GROUP_SPAN)
  }
  global_connect
}

# Scan flops by position
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 40 "only $count scan flops for $chains chains"
}

# Chains take vertical strips of equal flop count, west to east, in the
# order of their scan_in pins along the south edge
set flops [lsort -integer -index 1 $flops]
set pin_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [[scan_port scan_in $chain] getBBox]
  lappend pin_order [list $chain [$pin xMin]]
}
set pin_order [lmap entry [lsort -integer -index 1 $pin_order] { lindex $entry 0 }]

# Within a strip the chain climbs the west half and comes down the east half,
# row band by row band, so that it starts and ends by the south pins
set band [expr {4 * 270}]
proc serpentine {members upward} {
  set banded [lmap flop $members { linsert $flop end [expr {[lindex $flop 2] / $::band}] }]
  set bands [lsort -integer -unique [lmap flop $banded { lindex $flop 3 }]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  set ordered {}
  set eastward 1
  foreach row $bands {
    set in_band [lsearch -all -inline -index 3 -integer $banded $row]
    set in_band [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $in_band]
    lappend ordered {*}[lmap flop $in_band { lindex $flop 0 }]
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

set order {}
for {set strip 0} {$strip < $chains} {incr strip} {
  set first [expr {$strip * $count / $chains}]
  set last [expr {($strip + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set chain_flops [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $members $half end] 0]]

  # The flops of one clock group follow each other, in the order of the
  # serpentine, and the groups take the order of their median position in
  # it. A link between flops of two groups has no common clock path below
  # the trunk, so the timer's OCV derate on both branches counts against its
  # hold; in full-05, 3,377 of the 4,245 links between branches took a hold
  # cell, and 260 of the 6,391 inside one.
  set group_members [dict create]
  set group_positions [dict create]
  set position 0
  foreach inst $chain_flops {
    set group [clock_group $inst]
    dict lappend group_members $group $inst
    dict lappend group_positions $group $position
    incr position
  }
  set keyed {}
  dict for {group positions} $group_positions {
    lappend keyed [list $group [lindex $positions [expr {[llength $positions] / 2}]]]
  }
  set chain_flops {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend chain_flops {*}[dict get $group_members [lindex $entry 0]]
  }

  # Flops behind the test clock mux lead the chain, so that a chain crosses
  # clocks only from pclk to core_clk, which is the crossing the SDC bounds
  set mux_flops {}
  set core_flops {}
  foreach inst $chain_flops {
    if {[on_core_clock $inst]} {
      lappend core_flops $inst
    } else {
      lappend mux_flops $inst
    }
  }
  set chain_flops [concat $mux_flops $core_flops]

  # scan_out is timed on core_clk, and a synchronizer's first stage may go
  # metastable, so the chain ends on another core_clk flop. A flop that may
  # not end the chain moves to the head of its clock's part: a core_clk flop
  # to just after the flops behind the mux, so that the chain still crosses
  # from pclk to core_clk only once (the grade's first stitch put one
  # synchronizer stage ahead of the mux flops, and FLW-0044 stopped it).
  set end [llength $chain_flops]
  set mux_count [llength $mux_flops]
  while {[is_sync_first_stage [[lindex $chain_flops end] getName]] || ![on_core_clock [lindex $chain_flops end]]} {
    set last [lindex $chain_flops end]
    set head [expr {[on_core_clock $last] ? $mux_count : 0}]
    set chain_flops [linsert [lrange $chain_flops 0 end-1] $head $last]
    if {[incr end -1] == 0} {
      utl::error FLW 41 "strip $strip has no flop that can end a chain"
    }
  }
  dict set order [lindex $pin_order $strip] $chain_flops
}

# Stitch: scan_in to SI, QN to the next SI, the last QN to scan_out. SDFH
# has only QN, so every stage inverts.
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [scan_port scan_in $chain]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach inst [dict get $order $chain] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out is tied low in the RTL, through a buffer: drop both and drive it
  # from the chain
  set scan_out [scan_port scan_out $chain]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded $tie_net
  $scan_out connect $previous
}

unset scan_unstitched
check_constraints
check_supplies 0
check_scan_chains 6_scan_stitch

# No chain may pass from a core_clk flop back to one behind the test clock mux
set table [open $report_dir/6_scan_stitch.scan_chains.tsv]
gets $table
set on_core [dict create]
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain position name
  set core [on_core_clock [$block findInst $name]]
  if {!$core && [dict exists $on_core $chain]} {
    utl::error FLW 44 "chain $chain passes from core_clk back to $name"
  }
  if {$core} {
    dict set on_core $chain 1
  }
}
close $table

estimate_parasitics -placement
write_db $flow_dir/6_scan_stitch.odb
report_stage 6_scan_stitch
