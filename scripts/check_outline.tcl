# Die outline and starting utilization of a database
#   ODB=build/flow/final.odb SCAN_ODB=build/flow/4_scan_swap.odb \
#     openroad -no_init -no_splash -exit scripts/check_outline.tcl

set target_aspect 1.5
set aspect_tolerance 0.01
set target_utilization 54.0
set utilization_tolerance 1.0

set failures 0
proc report {passed name detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

proc database {name default} {
  set file [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
  if {![file exists $file]} {
    puts "FAIL outline: no database $file"
    puts "OUTLINE FAIL"
    exit 1
  }
  return $file
}

set odb [database ODB build/flow/final.odb]
set scan_swap_odb [database SCAN_ODB build/flow/4_scan_swap.odb]

read_db $odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
if {$die_height <= 0 || $core_width <= 0 || $core_height <= 0} {
  puts "FAIL outline: $odb has no die or core area"
  puts "OUTLINE FAIL"
  exit 1
}
set aspect [expr {$die_width / $die_height}]
report [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] "aspect" \
  [format "width over height %.4f, target %.1f within %.0f%%" $aspect $target_aspect [expr {100 * $aspect_tolerance}]]
report [expr {$die_width > $die_height}] "orientation" \
  [format "wide side %s" [expr {$die_width > $die_height ? "horizontal" : "vertical, not horizontal"}]]

# Starting utilization: the scan-swapped netlist's cells and the macros over
# the core. Taps and fill are not part of the netlist.
set scan_swap [odb::dbDatabase_create]
odb::read_db $scan_swap $scan_swap_odb
set scan_swap_block [[$scan_swap getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$scan_swap_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_swap_die [$scan_swap_block getDieArea]
report [expr {[$scan_swap_die dx] == [$die dx] && [$scan_swap_die dy] == [$die dy]}] "same outline" \
  [format "scan-swap database die %.3f x %.3f um" [um [$scan_swap_die dx]] [um [$scan_swap_die dy]]]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.1f um2 and macros %.1f um2 of the scan-swapped netlist, core %.1f um2" \
  $cell_area $macro_area [expr {$core_width * $core_height}]]
report [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] "starting utilization" \
  [format "%.2f%%, target %.0f%% within %.0f point" $utilization $target_utilization $utilization_tolerance]

if {$failures > 0} {
  puts "OUTLINE FAIL"
  exit 1
}
puts "OUTLINE PASS"
