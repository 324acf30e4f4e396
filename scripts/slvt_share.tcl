# SLVT share of the standard cells in a database
#   ODB=build/flow/final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl

set slvt_max_pct 32.0

set odb [expr {[info exists ::env(ODB)] && $::env(ODB) ne "" ? $::env(ODB) : "build/flow/final.odb"}]
if {![file exists $odb]} {
  puts "FAIL slvt share: no database $odb"
  puts "SLVT FAIL"
  exit 1
}
read_db $odb

# Taps, fill, decaps and macros have no threshold choice, so only logic cells count
set cells 0
set counts [dict create SL 0 L 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
if {$cells == 0} {
  puts "FAIL slvt share: $odb has no standard cells"
  puts "SLVT FAIL"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
set breakdown [join [lmap {vt count} $counts { format "%s %d" $vt $count }] ", "]
set detail [format "%d of %d standard cells are SLVT (%.2f%%), at most %.0f%% (%s)" \
  [dict get $counts SL] $cells $share $slvt_max_pct $breakdown]
if {$share > $slvt_max_pct} {
  puts "FAIL slvt share: $detail"
  puts "SLVT FAIL"
  exit 1
}
puts "PASS slvt share: $detail"
puts "SLVT PASS"
