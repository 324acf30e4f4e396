# Outline, regions, macros, pins and taps
source flow/common.tcl

read_lefs
read_libraries
read_verilog $flow_dir/1_synth.v
link_design $::env(TOP)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set bank_macros {}
set weight_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    switch [$master getName] {
      fakeram_32x46 { lappend bank_macros $inst }
      fakeram_256x128 { lappend weight_macros $inst }
      default { utl::error FLW 10 "no place planned for macro [$inst getName] ([$master getName])" }
    }
    continue
  }
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {[llength $bank_macros] != 16 || [llength $weight_macros] != 2} {
  utl::error FLW 11 "expected 16 bank and 2 weight macros, found [llength $bank_macros] and [llength $weight_macros]"
}

# Outline of the planned utilization, 3:2, wide side horizontal
# The die is the 3:2 rectangle and the core sits a margin inside it, so the
# core is (w - m) / 1.5 high for a core width w and margin m. The width
# solves w * (w - m) / 1.5 = core area.
set site_width 0.054
set row_height 0.27
set aspect $::env(CORE_ASPECT)
set margin $::env(CORE_MARGIN)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set exact_width [expr {($margin + sqrt($margin * $margin + 4.0 * $aspect * $core_area)) / 2.0}]
# The outline was fixed at RTL freeze (CORE_WIDTH); the width that this
# netlist would take at the planned utilization is only reported. Derived
# from release 1.2's netlist, whose counter gate added 183 cells, the die
# came out 27,148 um² against the 27,120 um² of the specification.
set derived_width [expr {$site_width * round($exact_width / $site_width)}]
set core_width $::env(CORE_WIDTH)
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  utl::error FLW 16 "CORE_WIDTH $core_width is not a whole number of $site_width um sites"
}
utl::info FLW 15 [format "core width %.3f um, fixed at RTL freeze; this netlist at %.0f%% would take %.3f um" \
  $core_width [expr {100 * $utilization}] $derived_width]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {round(1000 * $die_width / $aspect) / 1000.0}]
set core_height [expr {$row_height * floor(($die_height - 2 * $margin) / $row_height)}]
set halo $::env(MACRO_HALO)

# Unit areas by region, scaled so that they add up to the flat netlist's
set region_of {
  tau_ingest ingest tau_seed_sort ingest
  tau_xbar ring tau_cone_gather ring tau_fetch ring tau_apb_if ring tau_regs ring tau_sram_32x46 ring
  tau_mac_array array tau_pool array tau_net_seq array tau_weight_mem array tau_sram_256x128 array
  tau_output output
}
set unit_area [dict create ingest 0.0 ring 0.0 array 0.0 output 0.0]
set units [open $report_dir/1_units.tsv]
gets $units
while {[gets $units line] >= 0} {
  lassign [split $line \t] instance module cells area unit_macro_area
  # The top's glue and small units such as the reset synchronizers go with the APB interface
  set region ring
  if {[dict exists $region_of $module]} {
    set region [dict get $region_of $module]
  }
  dict set unit_area $region [expr {[dict get $unit_area $region] + $area - $unit_macro_area}]
}
close $units
set unit_total [tcl::mathop::+ {*}[dict values $unit_area]]
set region_area [dict map {region area} $unit_area { expr {$area * $cell_area / $unit_total} }]

# Macro footprints with their keep-out. The bank pin channel is exactly two
# keep-outs wide, so it carries routing and no row.
set bank_master [[lindex $bank_macros 0] getMaster]
set weight_master [[lindex $weight_macros 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set weight_width [um [$weight_master getWidth]]
set weight_height [um [$weight_master getHeight]]
set pin_channel [expr {2 * $halo}]
set bank_pair_width [expr {2 * $bank_width + $pin_channel + 2 * $halo}]
set bank_stack_height [expr {4 * $bank_height + 3 * 2 * $halo}]
set weight_column_width [expr {$weight_width + 2 * $halo}]
set ring_blocked [expr {2 * $bank_pair_width * ($bank_stack_height + 2 * $halo)}]
set weight_blocked [expr {$weight_column_width * ($weight_height + 2 * $halo)}]
set free_area [expr {$core_width * $core_height - $ring_blocked - 2 * $weight_blocked}]
set cell_density [expr {$cell_area / $free_area}]

# Region widths at one cell density, snapped to sites
proc snap_site {value} { return [expr {$::site_width * round($value / $::site_width)}] }
set ingest_width [snap_site [expr {[dict get $region_area ingest] / $cell_density / $core_height}]]
set output_width [snap_site [expr {[dict get $region_area output] / $cell_density / $core_height}]]
set ring_width [snap_site [expr {([dict get $region_area ring] / $cell_density + $ring_blocked) / $core_height}]]
set crossbar_width [expr {$ring_width - 2 * $bank_pair_width}]
if {$crossbar_width < 10.0} {
  utl::error FLW 12 [format "crossbar channel of %.1f um is too narrow" $crossbar_width]
}
set array_width [expr {$core_width - $ingest_width - $ring_width - $output_width - 2 * $weight_column_width}]
if {$array_width < 20.0} {
  utl::error FLW 13 [format "array region of %.1f um is too narrow" $array_width]
}
if {$core_height < $weight_height + 2 * $halo + 10.0} {
  utl::error FLW 14 [format "core height of %.1f um leaves no room around the weight macros" $core_height]
}

# Outline
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(TRACKS_TCL)

# Macro origins on the M4 and M5 tracks of their pins. Pins sit on the west
# edge, so a mirrored macro has them on the east edge.
set m4_offset [dbu 0.012]
set m4_pitch [dbu 0.048]
set m5_offset [dbu 0.012]
set m5_pitch [dbu 0.048]
proc snap_to {value base pitch} {
  return [expr {$base + $pitch * round(double($value - $base) / $pitch)}]
}
proc place_on_track {inst x y orientation} {
  set master [$inst getMaster]
  set pin_x [dbu 0.012]
  if {$orientation eq "MY"} {
    set pin_x [expr {[$master getWidth] - [dbu 0.012]}]
  }
  set location_x [snap_to [expr {[dbu $x] + $pin_x}] $::m5_offset $::m5_pitch]
  set location_x [expr {$location_x - $pin_x}]
  set location_y [snap_to [expr {[dbu $y] + [dbu 0.060]}] $::m4_offset $::m4_pitch]
  set location_y [expr {$location_y - [dbu 0.060]}]
  $inst setOrient $orientation
  $inst setLocation $location_x $location_y
  $inst setPlacementStatus FIRM
}

proc sort_by_name {insts} {
  set named [lmap inst $insts { list [$inst getName] $inst }]
  return [lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }]
}

# A bank's two buffers are the pair of macros sharing most input nets. Where
# sharing tells nothing, name order decides.
proc pair_banks {macros} {
  set inputs [dict create]
  foreach inst $macros {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        lappend nets [$net getName]
      }
    }
    dict set inputs $inst [lsort -unique $nets]
  }
  set left [sort_by_name $macros]
  set pairs {}
  while {[llength $left] > 0} {
    set first [lindex $left 0]
    set left [lrange $left 1 end]
    set best_shared -1
    foreach other $left {
      set shared 0
      foreach net [dict get $inputs $other] {
        if {$net in [dict get $inputs $first]} { incr shared }
      }
      if {$shared > $best_shared} {
        set best_shared $shared
        set partner $other
      }
    }
    lappend pairs [list $first $partner]
    set left [lsearch -all -inline -exact -not $left $partner]
  }
  return $pairs
}

# Bank ring: bank b's two buffers side by side, west pairs mirrored so that
# every pin edge faces the crossbar channel
set bank_pairs [pair_banks $bank_macros]
set ring_lx [expr {$core_lx + $ingest_width}]
set ring_ux [expr {$ring_lx + $ring_width}]
set stack_ly [expr {$core_ly + ($core_height - $bank_stack_height) / 2}]
set columns [list \
  [list [expr {$ring_lx + $halo}] MY] \
  [list [expr {$ring_lx + $halo + $bank_width + $pin_channel}] MY] \
  [list [expr {$ring_ux - $halo - 2 * $bank_width - $pin_channel}] R0] \
  [list [expr {$ring_ux - $halo - $bank_width}] R0]]
foreach pair $bank_pairs index {0 1 2 3 4 5 6 7} {
  set side [expr {$index / 4}]
  set row [expr {$index % 4}]
  set y [expr {$stack_ly + $row * ($bank_height + 2 * $halo)}]
  foreach inst $pair column [lrange $columns [expr {2 * $side}] [expr {2 * $side + 1}]] {
    lassign $column x orientation
    place_on_track $inst $x $y $orientation
  }
}

# Weight macros on either side of the array, pins facing it
set weight_ly [expr {$core_ly + ($core_height - $weight_height) / 2}]
set array_lx [expr {$ring_ux + $weight_column_width}]
set array_ux [expr {$array_lx + $array_width}]
lassign [sort_by_name $weight_macros] weight0 weight1
place_on_track $weight0 [expr {$ring_ux + $halo}] $weight_ly MY
place_on_track $weight1 [expr {$array_ux + $halo}] $weight_ly R0

check_macros

# Rows: none under a macro or its keep-out, taps along every row
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 2.0

# Pins: candidates west, taus east, control, APB and scan south. The
# constraints go to a file of their own, because placement places the pins
# again once it knows where their cells are.
set stream_ly [expr {$core_ly + 0.15 * $core_height}]
set stream_uy [expr {$core_uy - 0.15 * $core_height}]
set pins [open $flow_dir/2_floorplan_pins.tcl w]
puts $pins "# Generated by flow/floorplan.tcl"
puts $pins "set_io_pin_constraint -pin_names \[get_ports cand_*\] -region left:$stream_ly-$stream_uy"
puts $pins "set_io_pin_constraint -pin_names \[get_ports tau_*\] -region right:$stream_ly-$stream_uy"
puts $pins "set_io_pin_constraint -pin_names \[get_ports {apb_* pclk presetn}\] -region bottom:$ring_lx-$ring_ux"
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set lx [expr {$die_width * $chain / $::env(SCAN_CHAINS) + 1}]
  set ux [expr {$die_width * ($chain + 1) / $::env(SCAN_CHAINS) - 1}]
  puts $pins "set_io_pin_constraint -pin_names {scan_in\[$chain\] scan_out\[$chain\]} -region bottom:$lx-$ux"
}
puts $pins "set_io_pin_constraint -pin_names \[get_ports {core_clk core_rst_n scan_enable test_mode}\] -region bottom:[expr {$die_width * 0.4}]-[expr {$die_width * 0.6}]"
puts $pins "place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}"
close $pins
source $flow_dir/2_floorplan_pins.tcl

write_db $flow_dir/2_floorplan.odb

# Floorplan figures
set report [open $report_dir/2_floorplan_regions.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
puts $report [format "cell area %.1f um2 (scan flops counted), macro area %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "cell density outside macros and keep-outs %.1f%%" [expr {100 * $cell_density}]]
puts $report ""
puts $report [format "%-8s %8s %8s %8s %12s" region x_from x_to width cell_area]
set x 0.0
foreach {region width area} [list \
  ingest $ingest_width [dict get $region_area ingest] \
  ring $ring_width [dict get $region_area ring] \
  W0 $weight_column_width 0 \
  array $array_width [dict get $region_area array] \
  W1 $weight_column_width 0 \
  output $output_width [dict get $region_area output]] {
  puts $report [format "%-8s %8.2f %8.2f %8.2f %12.1f" $region $x [expr {$x + $width}] $width $area]
  set x [expr {$x + $width}]
}
puts $report [format "crossbar channel %.2f um between the bank pairs" $crossbar_width]
close $report
puts [exec cat $report_dir/2_floorplan_regions.rpt]
report_stage 2_floorplan
