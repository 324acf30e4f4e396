#!/usr/bin/env bash
# check_spares on the spare base's placed database, then on copies with one fault planted in each
#   make -s SPARE=1 FLOW_DIR=build/spare flow-command COMMAND='bash scripts/tests/spare_faults.sh'
set -u

odb=${ODB:-build/spare/8_detail_place.odb}
build=${BUILD_DIR:-build/spare_faults}
jobs=${THREADS:-4}
openroad="openroad -no_init -no_splash -exit"

if [ ! -f "$odb" ]; then
  echo "FAIL spare faults: no database $odb"
  exit 1
fi
for name in SPARE_MIX SPARE_REACH SPARE_PREFIX SPARE_TIE_FANOUT TIEHI TIELO; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL spare faults: $name is not set (run under make's spare settings)"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# Helpers shared by the faults
cat > "$build/helpers.tcl" <<'EOF'
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc islands {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp "^(${::prefix}\[0-9\]+)_" [$inst getName] -> island]} {
      dict lappend found $island $inst
    }
  }
  return $found
}

# The island nearest the middle of the core, which logic surrounds
proc middle_island {} {
  set core [$::block getCoreArea]
  set x [expr {([$core xMin] + [$core xMax]) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  set best ""
  dict for {island cells} [islands] {
    lassign [[lindex $cells 0] getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $island
      set best_distance $distance
    }
  }
  return $best
}

# odb refuses to change a dont_touch cell or net: lift the flags around the edit
proc unlocked {inst body} {
  set held {}
  foreach object [concat [list $inst] [lmap iterm [$inst getITerms] { $iterm getNet }]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $body
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc remove {inst} {
  unlocked $inst { odb::dbInst_destroy $inst }
}

proc remove_island {island} {
  foreach inst [dict get [islands] $island] {
    remove $inst
  }
  foreach net [$::block getNets] {
    if {[string match ${island}_* [$net getName]]} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }
}

# A net of the design's logic: a chain flop's clock or output
proc design_flop_net {pin} {
  foreach inst [$::block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match $::prefix* [$inst getName]]} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "no design flop"
}
EOF

# plant NAME TCL ITEM...: a copy with the fault, which must fail each ITEM
# and leave every other item as the clean run has it
cases=()
declare -A planted expected
plant() {
  local name=$1 tcl=$2
  shift 2
  printf 'source %s\n%s\nwrite_db %s\n' "$build/helpers.tcl" "$tcl" "$build/$name.odb" > "$build/$name.plant.tcl"
  planted[$name]=1
  expected[$name]="$*"
  cases+=("$name")
}

# An island removed, so that the cells around it lose their spares
plant island_removed '
remove_island [middle_island]
' reach

# Fewer islands than the plan allows
plant few_islands '
foreach island [lrange [dict keys [islands]] 29 end] { remove_island $island }
' count reach

# A spare named for another function
plant renamed '
set island [middle_island]
[inst ${island}_nand2_0] rename ${island}_nor2_9
' names

# A spare input left open
plant input_open '
set inst [inst [middle_island]_nand2_0]
unlocked $inst { [$inst findITerm A] disconnect }
' ties

# A spare output on a net
plant output_connected '
set inst [inst [middle_island]_inv_0]
set net [odb::dbNet_create $block planted_net]
unlocked $inst { [$inst findITerm Y] connect $net }
' ties

# A spare in SLVT
plant master_slvt '
set inst [inst [middle_island]_nand2_0]
unlocked $inst { $inst swapMaster [$db findMaster NAND2x1_ASAP7_75t_SL] }
' mix

# A spare flop on the design clock
plant flop_clock '
set inst [inst [middle_island]_sdfh_0]
set clock [design_flop_net CLK]
unlocked $inst {
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $clock
}
' ties

# An island short of its XOR2
plant mix_short '
remove [inst [middle_island]_xor2_0]
' mix

# A spare left movable
plant not_fixed '
[inst [middle_island]_nor2_1] setPlacementStatus PLACED
' placement

# A spare flop stitched behind a chain flop
plant flop_on_chain '
set inst [inst [middle_island]_sdfh_1]
set chain [design_flop_net QN]
unlocked $inst {
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $chain
}
' ties scan

# No spares at all: the check can't run
plant no_spares '
foreach island [dict keys [islands]] { remove_island $island }
'

# Runs, as many at a time as THREADS: the plants first, then the checks
run_jobs() {
  local pids=() command
  for command in "$@"; do
    if [ ${#pids[@]} -ge "$jobs" ]; then
      wait "${pids[0]}"
      pids=("${pids[@]:1}")
    fi
    bash -c "$command" &
    pids+=($!)
  done
  wait
}

commands=()
for name in "${cases[@]}"; do
  commands+=("ODB='$odb' $openroad '$build/$name.plant.tcl' > '$build/$name.plant.log' 2>&1")
done
run_jobs "${commands[@]}"

# check_command NAME DATABASE [SETTING]: one run of the check, its lines in NAME.log
check_command() {
  echo "${3:-} ODB='$2' $openroad scripts/check_spares.tcl > '$build/$1.full' 2>&1; echo \$? > '$build/$1.status'"
}
commands=("$(check_command clean "$odb")" "$(check_command missing_file "$build/missing.odb")"
  "$(check_command missing_setting "$odb" SPARE_MIX=)")
failed=0
for name in "${cases[@]}"; do
  if [ ! -f "$build/$name.odb" ]; then
    echo "FAIL spare fault $name: the fault could not be planted"
    grep -E 'ERROR|Error' "$build/$name.plant.log" | head -3 | sed 's/^/  /'
    failed=1
    continue
  fi
  commands+=("$(check_command "$name" "$build/$name.odb")")
done
run_jobs "${commands[@]}"
for full in "$build"/*.full; do
  grep -E '^(PASS|FAIL|SPARES)' "$full" > "${full%.full}.log"
done
rm -f "$build"/*.odb

# The clean run passes every item
status=$(cat "$build/clean.status" 2> /dev/null || echo none)
items=$(grep -oE '^(PASS|FAIL) spares [a-z]+' "$build/clean.log" | awk '{print $3}')
if [ "$status" = 0 ] && grep -q '^SPARES PASS' "$build/clean.log"; then
  echo "PASS spare fault clean: $(echo $items | wc -w) items pass on $odb"
else
  echo "FAIL spare fault clean: status $status on $odb"
  grep '^FAIL' "$build/clean.log" | sed 's/^/  /'
  failed=1
fi

# stopped NAME PATTERN: the check could not run and said why
stopped() {
  local name=$1 pattern=$2
  local status
  status=$(cat "$build/$name.status" 2> /dev/null || echo none)
  if [ "$status" != 0 ] && grep -qE "$pattern" "$build/$name.log" && grep -q '^SPARES FAIL' "$build/$name.log"; then
    echo "PASS spare fault $name: $(grep -m1 -E "$pattern" "$build/$name.log")"
  else
    echo "FAIL spare fault $name: status $status, expected a stop matching '$pattern'"
    failed=1
  fi
}
stopped missing_file '^FAIL spares: no database'
stopped missing_setting '^FAIL spares: SPARE_MIX is not set'
stopped no_spares '^FAIL spares: .* has no cell named'

# Each fault fails its items, with a line that differs from the clean
# run's, and leaves every other item as it is there
for name in "${cases[@]}"; do
  [ -n "${expected[$name]}" ] && [ -f "$build/$name.log" ] || continue
  status=$(cat "$build/$name.status" 2> /dev/null || echo none)
  problems=()
  [ "$status" != 0 ] && grep -q '^SPARES FAIL' "$build/$name.log" || problems+=("status $status")
  for item in $items; do
    line=$(grep -m1 -E "^(PASS|FAIL) spares $item:" "$build/$name.log")
    clean=$(grep -m1 -E "^(PASS|FAIL) spares $item:" "$build/clean.log")
    if [[ " ${expected[$name]} " == *" $item "* ]]; then
      [[ $line == FAIL* ]] && [ "$line" != "$clean" ] || problems+=("$item not failed")
    elif [ "${line%% *}" != "${clean%% *}" ]; then
      problems+=("$item ${line%% *}, clean ${clean%% *}")
    fi
  done
  if [ ${#problems[@]} -eq 0 ]; then
    for item in ${expected[$name]}; do
      echo "PASS spare fault $name: $(grep -m1 "^FAIL spares $item:" "$build/$name.log" | cut -c1-240)"
    done
  else
    echo "FAIL spare fault $name: $(IFS=';'; echo "${problems[*]}")"
    grep '^FAIL' "$build/$name.log" | cut -c1-240 | sed 's/^/  /'
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "SPARE FAULTS FAIL"
  exit 1
fi
echo "SPARE FAULTS PASS"
