# Release 1.3's added cells mapped by function onto the spare base's free spares, the database left as it is
#   ODB=build/spare/8_detail_place.odb ECO_PATCH=build/eco/eco_patch.json ECO_ODB=build/eco/final.odb \
#   SPARE_PREFIX=spare_ SPARE_REACH=20 openroad -no_init -no_splash -exit scripts/spare_dry_run.tcl
package require json

foreach name {ODB ECO_PATCH SPARE_PREFIX SPARE_REACH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL spare dry run: $name is not set"
    exit 1
  }
}
foreach name {ODB ECO_PATCH} {
  if {![file exists $::env($name)]} {
    puts "FAIL spare dry run: no file $::env($name) ($name)"
    exit 1
  }
}
source flow/spare_map.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set reach $::env(SPARE_REACH)

set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file

# The spare function of a master. The spare base swaps every flop to the
# scan master, so a flop takes an SDFH spare.
proc function_of {master} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master {} function
  set function [string tolower $function]
  return [expr {[regexp {^(dff|sdf)} $function] ? "sdfh" : $function}]
}

# New cells: release 1.3's registers and gates
set cells [dict create]
set registers {}
foreach entry [concat [dict get $patch added_registers] [dict get $patch cells]] {
  set name [dict get $entry name]
  dict set cells $name [dict create master [dict get $entry master] function [function_of [dict get $entry master]] \
    pins [dict get $entry pins]]
  set found($name) {}
  set missing($name) {}
  set links($name) {}
}
foreach entry [dict get $patch added_registers] {
  lappend registers [dict get $entry name]
}

# What a new cell connects to. A register or port of the spare base is
# found by name, and its place counts. Synthesis numbers its other cells
# (_107908_), and such a name of release 1.2 can stand for an unrelated
# cell of the spare base, a flop included, so numbered names are never
# looked up. A connection to another new gate is a link, counted at that
# gate's centroid.
proc connect {cell reference} {
  global block cells registers found missing links
  if {[dict exists $reference new] && [dict get $reference new] ni $registers} {
    lappend links($cell) [dict get $reference new]
    lappend links([dict get $reference new]) $cell
    return
  }
  if {[dict exists $reference new]} {
    lappend links([dict get $reference new]) $cell
  }
  foreach key {new cell clock_of} {
    if {![dict exists $reference $key]} continue
    set name [dict get $reference $key]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {[regexp {^_[0-9]+_$} $name] || $inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend missing($cell) $name
    } else {
      lappend found($cell) [spare_centre $inst]
    }
    return
  }
  if {[dict exists $reference port]} {
    set bterm [$block findBTerm "[dict get $reference port]\[[dict get $reference index]\]"]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [dict get $reference port]]
    }
    if {$bterm ne "NULL"} {
      set box [$bterm getBBox]
      set dbu [$block getDbUnitsPerMicron]
      lappend found($cell) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}

# Fan-in and fan-out of every new cell, and the old cells that the ECO
# rewired onto a new cell's output
foreach cell [dict keys $cells] {
  dict for {pin reference} [dict get $cells $cell pins] {
    connect $cell $reference
  }
}
foreach rewire [dict get $patch rewires] {
  set to [dict get $rewire to]
  if {[dict exists $to new]} {
    connect [dict get $to new] [dict create cell [dict get $rewire cell]]
  }
}

# Hold delay cells of release 1.3's ECO: the ECO's cells of the hold
# repair's masters, each placed near the registers that it delays
set hold_cells 0
if {[info exists ::env(ECO_ODB)] && [file exists $::env(ECO_ODB)]} {
  set eco [odb::dbDatabase_create]
  odb::read_db $eco $::env(ECO_ODB)
  set eco_block [[$eco getChip] getBlock]
  set hold_masters [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : "HB1xp67_ASAP7_75t_L"}]
  foreach inst [$eco_block getInsts] {
    if {![string match eco_* [$inst getName]] || [[$inst getMaster] getName] ni $hold_masters} continue
    # Forward through logic to the first registers
    set delayed {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending] > 0} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal] || [dict exists $seen [[$load getInst] getName]]} continue
          set next [$load getInst]
          dict set seen [$next getName] 1
          if {[regexp {^(SDF|DFF)} [[$next getMaster] getName]]} {
            lappend delayed [$next getName]
          } else {
            lappend pending $next
          }
        }
      }
    }
    set name [$inst getName]
    dict set cells $name [dict create master [[$inst getMaster] getName] function hb1 pins {}]
    set found($name) {}
    set missing($name) {}
    set links($name) {}
    foreach register [lsort -unique $delayed] {
      connect $name [dict create cell [string map {\\ ""} $register]]
    }
    incr hold_cells
  }
  odb::dbDatabase_destroy $eco
  puts "$hold_cells hold delay cells of release 1.3's ECO found in $::env(ECO_ODB), each placed by the registers it delays"
} else {
  puts "No ECO database (ECO_ODB), so release 1.3's hold delay cells are left out"
}

# Centroids: the found cells' centres, with each link counted at the
# linked gate's centroid, iterated until no centroid moves by 0.01 um
set centroids [dict create]
for {set pass 0} {$pass < 100} {incr pass} {
  set moved 0.0
  dict for {name cell} $cells {
    set points $found($name)
    foreach other $links($name) {
      if {[dict exists $centroids $other]} {
        lappend points [dict get $centroids $other]
      }
    }
    if {[llength $points] == 0} continue
    lassign [spare_centroid $points] x y
    if {[dict exists $centroids $name]} {
      lassign [dict get $centroids $name] old_x old_y
      set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
    } else {
      set moved 1e9
    }
    dict set centroids $name [list $x $y]
  }
  if {$moved < 0.01} break
}
puts "Centroids: over the connected cells found by name in the spare base (registers, ports), with each\
connection to another new gate counted at that gate's own centroid ([expr {$pass + 1}] passes)"

# Free spares of each cell's function within reach of its centroid
set pool [spare_pool]
set candidates [dict create]
dict for {name cell} $cells {
  dict set candidates $name {}
  if {![dict exists $centroids $name]} continue
  lassign [dict get $centroids $name] x y
  dict for {spare entry} $pool {
    lassign [dict get $entry centre] sx sy
    if {[dict get $entry function] eq [dict get $cell function] && ![dict get $entry used]
        && abs($sx - $x) + abs($sy - $y) <= $reach} {
      dict lappend candidates $name $spare
    }
  }
}

# Each cell on the nearest free spare, as the mapping does, the cells with
# the fewest spares in reach first
set taken [dict create]
set placed [dict create]
set order [lsort -integer -index 1 [lmap name [dict keys $cells] { list $name [llength [dict get $candidates $name]] }]]
foreach pair $order {
  set name [lindex $pair 0]
  if {![dict exists $centroids $name]} continue
  set nearest [spare_nearest $pool $taken [dict get $cells $name function] {*}[dict get $centroids $name]]
  if {$nearest ne "" && [lindex $nearest 1] <= $reach} {
    dict set taken [lindex $nearest 0] $name
    dict set placed $name $nearest
  }
}
set reasons [dict create]
dict for {name cell} $cells {
  set function [dict get $cell function]
  if {[dict exists $placed $name]} continue
  if {![dict exists $centroids $name]} {
    dict set reasons $name "no connected cell found in the spare base ([llength $missing($name)] not found by name)"
    continue
  }
  set nearest [spare_nearest $pool $taken $function {*}[dict get $centroids $name]]
  set free [expr {$nearest eq "" ? "no free $function spare is left" : [format "the nearest free %s spare, %s, is %.1f um away" $function {*}$nearest]}]
  dict set reasons $name "[llength [dict get $candidates $name]] $function spares within $reach um, all taken by other cells; $free"
}

# The most cells that any choice of spares within reach could place
# (a maximum matching), to tell a short pool from a poor order
proc augment {name} {
  global candidates owner visited
  foreach spare [dict get $candidates $name] {
    if {[dict exists $visited $spare]} continue
    dict set visited $spare 1
    if {![dict exists $owner $spare] || [augment [dict get $owner $spare]]} {
      dict set owner $spare $name
      return 1
    }
  }
  return 0
}
set owner [dict create]
set matched 0
foreach name [dict keys $cells] {
  set visited [dict create]
  incr matched [augment $name]
}

# Every cell, then the summary
puts [format "%-30s %-22s %-6s %-18s %8s  %-16s %s" cell master function spare um centroid "found / not found / new links"]
set worst 0.0
set worst_cell ""
set by_function [dict create]
dict for {name cell} $cells {
  set function [dict get $cell function]
  dict update by_function $function counts {
    if {![info exists counts]} { set counts {0 0} }
    lset counts 1 [expr {[lindex $counts 1] + 1}]
  }
  set centroid [expr {[dict exists $centroids $name] ? [format "(%.1f, %.1f)" {*}[dict get $centroids $name]] : "-"}]
  set sources "[llength $found($name)] / [llength $missing($name)] / [llength [lsort -unique $links($name)]]"
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] spare distance
    dict update by_function $function counts { lset counts 0 [expr {[lindex $counts 0] + 1}] }
    if {$distance > $worst} {
      set worst $distance
      set worst_cell $name
    }
    puts [format "%-30s %-22s %-6s %-18s %8.1f  %-16s %s" $name [dict get $cell master] $function $spare $distance $centroid $sources]
  } else {
    puts [format "%-30s %-22s %-6s %-18s %8s  %-16s %s  NOT PLACED: %s" $name [dict get $cell master] $function - - $centroid $sources \
      [dict get $reasons $name]]
  }
}
puts ""
puts [format "Placed %d of %d release 1.3 cells on free spares within %s um (%d gates, %d registers, %d hold delay cells)" \
  [dict size $placed] [dict size $cells] $reach [llength [dict get $patch cells]] [llength [dict get $patch added_registers]] $hold_cells]
puts "By function (placed of needed): [join [lmap {function counts} [lsort -stride 2 $by_function] { format "%s %d of %d" $function {*}$counts }] {, }]"
puts [format "Worst distance from a centroid: %.1f um (%s)" $worst $worst_cell]
puts "Any choice of spares within $reach um places at most $matched of [dict size $cells]"
dict for {name reason} $reasons {
  puts "Not placed: $name ([dict get $cells $name function]): $reason"
}
