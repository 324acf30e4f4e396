# Instance boxes of one checkpoint, by kind and unit, for layout_image.py
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_TSV) w]
set die [$block getDieArea]
puts $out "die\t-\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind tap
  } else {
    set kind cell
  }
  # Mapped gates carry no unit in their names, so only named cells are coloured
  set unit logic
  regexp {^(u_[^./]+)\.} [$inst getName] -> unit
  puts $out "$kind\t$unit\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  puts $out "pin\t-\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
