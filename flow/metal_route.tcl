# Routing of the metal revision's changed nets, every other net held. A
# scratch session from the patched DEF: each held net's wiring becomes
# special wiring, which the router keeps as it is, and only the changed
# nets (METAL_NETS) are routed. flow/metal.sh splices their wiring into the
# patched DEF. From the .odb the conversion crashes; from the DEF it holds.
source flow/common.tcl

read_lefs
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

set file [open $::env(METAL_NETS)]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  if {$name eq "" || [string match #* $name]} continue
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 320 "changed net $name is not in $::env(METAL_DEF)"
  }
  dict set changed $name 1
}
close $file

# Wiring, vias and patches of a net, as special wiring
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set point [$shape cget -point]
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  if {[$net getWire] eq "NULL"} continue
  hold_net $net
  incr held
}
utl::info FLW 321 "$held nets held as special wiring, [dict size $changed] to route"

# Markers of an earlier round (flow/metal_check.tcl): the held net's
# wiring near each marker, on the marker's layer, becomes a blockage too.
# The router keeps its end-of-line and corner rules to a blockage, which
# it does not to special wiring.
set blocks 0
if {[info exists ::env(METAL_BLOCKS)] && [file exists $::env(METAL_BLOCKS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int(0.3 * $dbu)}]
  set file [open $::env(METAL_BLOCKS)]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line] || [string match layer* $line]} continue
    lassign [split $line \t] layer_name x1 y1 x2 y2 type nets
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set wx1 [expr {round($x1 * $dbu) - $reach}]
    set wy1 [expr {round($y1 * $dbu) - $reach}]
    set wx2 [expr {round($x2 * $dbu) + $reach}]
    set wy2 [expr {round($y2 * $dbu) + $reach}]
    foreach name [split $nets ,] {
      if {[dict exists $changed $name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} continue
          if {[$box xMax] < $wx1 || [$box xMin] > $wx2 || [$box yMax] < $wy1 || [$box yMin] > $wy2} continue
          odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr blocks
        }
      }
    }
  }
  close $file
}
utl::info FLW 335 "$blocks blockages on held wiring next to earlier routing markers"

# Changed nets
set_routing_layers -signal $::env(SIGNAL_LAYERS)
global_route -verbose
detailed_route \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -output_drc $::env(METAL_DRC) \
  -verbose 1

set markers 0
if {[file exists $::env(METAL_DRC)]} {
  set file [open $::env(METAL_DRC)]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
utl::info FLW 322 "routing of the changed nets left $markers violation markers"
if {$markers > 0} {
  utl::error FLW 323 "the changed nets' routing has $markers violation markers, see $::env(METAL_DRC)"
}
write_def $::env(METAL_ROUTED_DEF)
