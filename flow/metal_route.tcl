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
