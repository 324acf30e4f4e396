#!/bin/bash
# Plants one fault at a time in a scratch copy of a placed database and
# expects check_floorplan to fail the matching check.
#   ODB=build/flow/6_scan_stitch.odb scripts/tests/check_floorplan_faults.sh
set -u

odb=${ODB:-build/flow/6_scan_stitch.odb}
if [ ! -f "$odb" ]; then
  echo "FAIL check_floorplan faults: no database $odb"
  exit 1
fi
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
openroad="openroad -no_init -no_splash -exit"
failed=0

# run_check DATABASE LOG: the check's own lines, and its exit status
run_check() {
  ODB=$1 $openroad scripts/check_floorplan.tcl > "$2.full" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|INFO|FLOORPLAN)' "$2.full" > "$2"
  return $status
}

# Clean run
run_check "$odb" "$scratch/clean.log"
if ! grep -q '^FLOORPLAN' "$scratch/clean.log"; then
  echo "FAIL check_floorplan faults: check_floorplan did not finish on $odb"
  cat "$scratch/clean.log"
  exit 1
fi

# Helpers shared by the faults
cat > "$scratch/helpers.tcl" <<'EOF'
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc plain {name} { return [string map {\\ ""} $name] }

proc port {name} {
  foreach bterm [$::block getBTerms] {
    if {[plain [$bterm getName]] eq $name} { return $bterm }
  }
  error "no port $name"
}

proc macros {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $found]
}

proc scan_flops {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

proc logic_cell {} {
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match TAP* [$master getName]]} { return $inst }
  }
  error "no standard cell"
}

# The flop that drives a net through buffers and inverters, or none at a port
proc driver_flop {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match SDF* [[$driver getMaster] getName]]} { return $driver }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$input eq "" || $input eq "NULL"} { return "" }
    set net $input
  }
}

# A chain's flops from scan_in to scan_out
proc chain_flops {index} {
  set flops {}
  set flop [driver_flop [[port "scan_out\[$index\]"] getNet]]
  while {$flop ne "" && $flop ni $flops} {
    set flops [linsert $flops 0 $flop]
    set flop [driver_flop [[$flop findITerm SI] getNet]]
  }
  return $flops
}
EOF

# plant NAME TCL CHECK... : the fault must fail each CHECK, or add to its
# failure where the clean run already fails it
plant() {
  local name=$1 tcl=$2
  shift 2
  printf 'source %s\n%s\nwrite_db %s\n' "$scratch/helpers.tcl" "$tcl" "$scratch/$name.odb" > "$scratch/$name.tcl"
  if ! ODB=$odb $openroad "$scratch/$name.tcl" > "$scratch/$name.plant.log" 2>&1 || [ ! -f "$scratch/$name.odb" ]; then
    echo "FAIL $name: the fault could not be planted"
    tail -5 "$scratch/$name.plant.log"
    failed=1
    return
  fi
  check_fault "$name" "$scratch/$name.odb" "$@"
  rm -f "$scratch/$name.odb"
}

check_fault() {
  local name=$1 database=$2
  shift 2
  local log=$scratch/$name.log
  if run_check "$database" "$log" || ! grep -q '^FLOORPLAN FAIL' "$log"; then
    echo "FAIL $name: check_floorplan did not fail"
    failed=1
    return
  fi
  for check in "$@"; do
    local faulty clean
    faulty=$(grep -m1 "^FAIL $check:" "$log")
    clean=$(grep -m1 -E "^(PASS|FAIL) $check:" "$scratch/clean.log")
    if [ -z "$faulty" ] || [ "$faulty" = "$clean" ]; then
      echo "FAIL $name: '$check' did not fail on the fault"
      echo "  clean: ${clean:-none}"
      echo "  fault: $(grep -m1 -E "^(PASS|FAIL) $check:" "$log")"
      failed=1
    else
      echo "PASS $name fault caught: $faulty"
    fi
  done
}

# Settings
CORE_UTILIZATION=60 CORE_ASPECT=2 SIGNAL_LAYERS=M2-M9 SCAN_CHAINS=4 check_fault settings "$odb" \
  "settings utilization" "settings aspect" "settings routing layers" "settings scan"

# Outline 10% wider than planned
plant outline '
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]]
' outline

# A cell left unplaced
plant unplaced '
[logic_cell] setPlacementStatus NONE
' placed

# Extra cells of 12% of the core area, past the ceiling from any utilization
# above the floor
plant utilization '
set master [$db findMaster BUFx24_ASAP7_75t_L]
set cell [logic_cell]
set core [$block getCoreArea]
set count [expr {int(0.12 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
  set extra [odb::dbInst_create $block $master extra_buffer_$index]
  $extra setLocation {*}[$cell getLocation]
  $extra setPlacementStatus PLACED
}
' utilization

# A bank macro removed
plant macro_count '
odb::dbInst_destroy [lindex [macros fakeram_32x46] 0]
' macros

# The east weight macro mirrored, so its pins face the output unit
plant orientation '
set macro [lindex [macros fakeram_256x128] end]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setPlacementStatus FIRM
' "macro orientation"

# A row of 20 sites starting half a keep-out east of a bank macro
plant keepout '
set box [[lindex [macros fakeram_32x46] 0] getBBox]
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block planted_row $site [expr {[$box xMax] + round($dbu * 0.5)}] [$box yMin] R0 HORIZONTAL 20 [$site getWidth]
' keep-outs

# The same row under a soft blockage, which placement may still fill
plant soft_blockage '
set box [[lindex [macros fakeram_32x46] 0] getBBox]
set site [[lindex [$block getRows] 0] getSite]
set row [odb::dbRow_create $block planted_row $site [expr {[$box xMax] + round($dbu * 0.5)}] [$box yMin] R0 HORIZONTAL 20 [$site getWidth]]
set area [$row getBBox]
set blockage [odb::dbBlockage_create $block [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
$blockage setSoft
' keep-outs

# No rows, so the keep-outs can't be judged
plant no_rows '
foreach row [$block getRows] { odb::dbRow_destroy $row }
' keep-outs

# A candidate pin moved to the east edge on M3
plant pin '
set bterm [port {cand_tdata[0]}]
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
set die [$block getDieArea]
set bpin [odb::dbBPin_create $bterm]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin [$tech findLayer M3] [expr {[$die xMax] - 100}] $y [$die xMax] [expr {$y + 100}]
$bpin setPlacementStatus PLACED
' "pin sides" "pin layers"

# A signal wire on M8
plant wiring '
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} break
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set box [$block getCoreArea]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [expr {[$box xMin] + 1000}] [$box yMin]
$encoder end
' "signal wiring"

# A flop without scan
plant plain_flop '
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] extra_flop]
$flop setLocation {*}[[logic_cell] getLocation]
$flop setPlacementStatus PLACED
' "full scan"

# A scan flop whose scan enable is cut
plant scan_enable '
[[lindex [scan_flops] 0] findITerm SE] disconnect
' "scan enable"

# A chain cut in the middle
plant chain_cut '
[[lindex [chain_flops 2] 10] findITerm SI] disconnect
' "scan stitching" "scan membership"

# Chain 0 shortened by 20%: its scan input skips the first fifth
plant chain_balance '
set flops [chain_flops 0]
set first [[lindex $flops 0] findITerm SI]
set start [$first getNet]
set skip [[lindex $flops [expr {[llength $flops] / 5}]] findITerm SI]
$first disconnect
$skip disconnect
$skip connect $start
' "scan balance"

# The flop at the end of chain 3 renamed as a synchronizer first stage
plant chain_end '
set flop [driver_flop [[port {scan_out[3]}] getNet]]
$flop rename planted_sync.stage1_reg
' "scan chain ends"

if [ "$failed" -ne 0 ]; then
  echo "CHECK_FLOORPLAN FAULTS FAIL"
  exit 1
fi
echo "CHECK_FLOORPLAN FAULTS PASS"
