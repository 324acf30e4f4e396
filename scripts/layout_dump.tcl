# Cells and nets of one checkpoint, for layout_image.py
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_TSV) w]

set die [$block getDieArea]
puts $out "die\t[$block getDbUnitsPerMicron]\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

# Drivers and loads of every net, ports as "port"
# Before clock tree synthesis the clock nets are still typed SIGNAL, so a net
# that reaches a clock pin counts as a clock net too.
set clock_nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set kind [expr {$type eq "CLOCK" ? "clock" : "net"}]
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set kind clock
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getId]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getId]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers port
    } else {
      lappend loads port
    }
  }
  if {$kind eq "clock"} {
    dict set clock_nets [$net getId] 1
  }
  puts $out "$kind\t[join $drivers ,]\t[join $loads ,]"
}

# Cells by kind
# A cell with a clock pin is a register, latch or clock gate. Any other cell
# on a clock net belongs to the clock tree (buffers, delay cells, dummy loads).
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind tap
  } else {
    set kind logic
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set kind register
      }
    }
    if {$kind eq "logic"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_nets [$net getId]]} {
          set kind clock
        }
      }
    }
  }
  set box [$inst getBBox]
  puts $out "cell\t[$inst getId]\t$kind\t[$inst isPlaced]\t[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  puts $out "pin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
