#!/usr/bin/env bash
# The ECO's own stops on bad inputs, each expected to stop for its planted
# reason: scripts/eco_diff.py on bad arguments and netlists, and the apply
# step of flow/eco_functional.tcl on release 1.2's final database with a bad
# patch, database or setting. No apply case writes a database; the cases
# that reach the repair or the route take up to ten minutes.
#   make eco-faults     (FLOW_DIR release 1.2's folder, ECO_DIR the ECO's)
# Environment: the flow's settings as the Makefile exports them, FLOW_DIR,
# ECO_DIR, BUILD_DIR (scratch, emptied), THREADS, ECO_REGISTERS,
# ECO_NEW_SCOPE, ECO_CLOCKS, TOP.
set -u
# The name patterns hold * and brackets
set -f

flow=${FLOW_DIR:-build/flow}
eco=${ECO_DIR:-build/eco}
build=${BUILD_DIR:-build/eco_faults}
jobs=${JOBS:-4}
openroad="openroad -no_init -no_splash -exit -threads 1"
failed=0

for file in "$flow/final.odb" "$flow/final.spef" "$eco/eco_patch.json" "$eco/eco_old.json" "$eco/eco_new.json"; do
  if [ ! -f "$file" ]; then
    echo "FAIL eco faults: no input $file"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# expect_failure NAME PATTERN LOG COMMAND...: the command must exit non-zero
# and print PATTERN, so that it stopped for the planted reason
expect_failure() {
  local name=$1 pattern=$2 log=$3
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$log"; then
    echo "PASS $name fault caught: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "FAIL $name: status $status, and no line matches '$pattern' in $log"
    failed=1
  fi
}

# diff_args NAME [NEW_NETLIST]
diff_args() {
  echo "$eco/eco_old.json ${2:-$eco/eco_new.json} --top $TOP --patch $build/$1.json --report $build/$1.rpt"
}

# Bad new netlists, each one change to the good one: a changed register
# given another drive, the driver of a new flop's D input lost, and an added
# gate with a two-bit input, as a word-level cell left unmapped has
python3 - "$eco/eco_new.json" "$eco/eco_patch.json" "$build" <<'EOF'
import json, sys
netlist_path, patch_path, build = sys.argv[1:4]
good = json.load(open(patch_path))
new_register = good["added_registers"][0]["name"]
def variant(name, edit):
    netlist = json.load(open(netlist_path))
    module, = [m for m in netlist["modules"].values() if new_register in m["cells"]]
    edit(module["cells"])
    with open(f"{build}/{name}.json", "w") as f:
        json.dump(netlist, f)
def drop_driver(cells):
    bit = cells[new_register]["connections"]["D"][0]
    for name, cell in cells.items():
        if any(cell["port_directions"][pin] == "output" and bit in bits for pin, bits in cell["connections"].items()):
            del cells[name]
            return
def widen(cells):
    gate = next(c for c in good["cells"] if len(c["pins"]) >= 2)
    first, second = sorted(gate["pins"])[:2]
    pins = cells[gate["name"]]["connections"]
    pins[first] = pins[first] + pins[second]
variant("new_changed_master", lambda cells: cells["u_apb_if.req_reg"].update(
    type=cells["u_apb_if.req_reg"]["type"].replace("DFFHQNx1", "DFFHQNx2")))
variant("new_undriven", drop_driver)
variant("new_bus", widen)
EOF

# scripts/eco_diff.py: the good arguments pass, then the bad ones
if python3 scripts/eco_diff.py $(diff_args diff_clean) --registers $ECO_REGISTERS --new-scope $ECO_NEW_SCOPE \
    --clock $ECO_CLOCKS > "$build/diff_clean.log" 2>&1; then
  echo "PASS eco_diff clean: $(grep -m1 'synthesized difference\|cells added' "$build/diff_clean.log" || echo 'exit 0')"
else
  echo "FAIL eco_diff clean: the difference does not pass on the good input, log in $build/diff_clean.log"
  failed=1
fi
expect_failure diff_unmatched_register 'matches no register' "$build/diff_unmatched_register.log" \
  python3 scripts/eco_diff.py $(diff_args diff_unmatched_register) --registers $ECO_REGISTERS 'u_apb_if.no_such_register*' \
  --new-scope $ECO_NEW_SCOPE --clock $ECO_CLOCKS
# A new register with no clock reference
clocks_short=$(echo $ECO_CLOCKS | tr ' ' '\n' | grep -v '^u_regs.response_tag_reg=' | tr '\n' ' ')
expect_failure diff_no_clock 'has no clock reference' "$build/diff_no_clock.log" \
  python3 scripts/eco_diff.py $(diff_args diff_no_clock) --registers $ECO_REGISTERS --new-scope $ECO_NEW_SCOPE \
  --clock $clocks_short
# The pclk-side tag flop referred to a core_clk register
clocks_wrong=$(echo $ECO_CLOCKS | sed 's/u_apb_if.req_tag_reg=[^ ]*/u_apb_if.req_tag_reg=u_regs.response_error_reg/')
expect_failure diff_wrong_clock 'have different clocks' "$build/diff_wrong_clock.log" \
  python3 scripts/eco_diff.py $(diff_args diff_wrong_clock) --registers $ECO_REGISTERS --new-scope $ECO_NEW_SCOPE \
  --clock $clocks_wrong
expect_failure diff_changed_master 'register u_apb_if.req_reg changed master' "$build/diff_changed_master.log" \
  python3 scripts/eco_diff.py $(diff_args diff_changed_master "$build/new_changed_master.json") --registers $ECO_REGISTERS \
  --new-scope $ECO_NEW_SCOPE --clock $ECO_CLOCKS
expect_failure diff_undriven 'undriven net .* in the new netlist' "$build/diff_undriven.log" \
  python3 scripts/eco_diff.py $(diff_args diff_undriven "$build/new_undriven.json") --registers $ECO_REGISTERS \
  --new-scope $ECO_NEW_SCOPE --clock $ECO_CLOCKS
expect_failure diff_added_bus 'pin [A-Z][A-Z0-9]* is a bus' "$build/diff_added_bus.log" \
  python3 scripts/eco_diff.py $(diff_args diff_added_bus "$build/new_bus.json") --registers $ECO_REGISTERS \
  --new-scope $ECO_NEW_SCOPE --clock $ECO_CLOCKS
# A register pattern that takes in the crossbar's bank macros: the rewired
# macro pins are buses
expect_failure diff_macro_bus 'u_macro pin [a-z_]+ is a bus' "$build/diff_macro_bus.log" \
  python3 scripts/eco_diff.py $(diff_args diff_macro_bus) --registers $ECO_REGISTERS 'u_xbar.g_macro*' \
  --new-scope $ECO_NEW_SCOPE --clock $ECO_CLOCKS
# The register file left out of the new scope: the new response tag flop,
# which the patch reads, is then in neither
scope_short=$(echo $ECO_NEW_SCOPE | tr ' ' '\n' | grep -v '^u_regs\.' | tr '\n' ' ')
expect_failure diff_out_of_scope 'register u_regs.response_tag_reg of the new netlist is read by the patch but is in neither' \
  "$build/diff_out_of_scope.log" \
  python3 scripts/eco_diff.py $(diff_args diff_out_of_scope) --registers $ECO_REGISTERS --new-scope $scope_short \
  --clock $ECO_CLOCKS

# Cells of the database that the sweep cases need: the only load of a net
# that a macro output drives, and the only load of an input port's buffer
cat > "$build/find.tcl" <<EOF
read_db {$flow/final.odb}
set block [ord::get_db_block]
proc only_load {net} {
  set loads {}
  foreach iterm [\$net getITerms] {
    if {[\$iterm isInputSignal]} { lappend loads \$iterm }
  }
  if {[llength \$loads] == 1 && [llength [\$net getBTerms]] == 0} { return [lindex \$loads 0] }
  return ""
}
set macro ""
set port ""
foreach net [\$block getNets] {
  if {[\$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [\$net getITerms] {
    if {[\$iterm isOutputSignal]} { set driver \$iterm }
  }
  if {\$driver eq ""} continue
  set load [only_load \$net]
  if {\$load eq ""} continue
  set cell [\$driver getInst]
  if {\$macro eq "" && [[\$cell getMaster] isBlock]} {
    set macro "[[\$load getInst] getName] [[\$load getMTerm] getName]"
  }
  if {\$port eq "" && [string match BUF* [[\$cell getMaster] getName]]} {
    set input [[\$cell findITerm A] getNet]
    if {\$input ne "NULL" && [llength [\$input getBTerms]] > 0 && [[lindex [\$input getBTerms] 0] getIoType] eq "INPUT"} {
      set port "[[\$load getInst] getName] [[\$load getMTerm] getName]"
    }
  }
}
puts "macro_load \$macro"
puts "port_load \$port"

# The database without its scan chains, as before stitching
foreach inst [\$block getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]]} {
    [\$inst findITerm SI] disconnect
  }
}
write_db {$build/no_chains.odb}
EOF
$openroad "$build/find.tcl" > "$build/find.log" 2>&1
macro_load=$(sed -n 's/^macro_load //p' "$build/find.log")
port_load=$(sed -n 's/^port_load //p' "$build/find.log")
if [ -z "$macro_load" ] || [ -z "$port_load" ]; then
  echo "FAIL eco faults: no cells found for the sweep cases, log in $build/find.log"
  exit 1
fi
if [ ! -f "$build/no_chains.odb" ]; then
  echo "FAIL eco faults: no database without scan chains, log in $build/find.log"
  exit 1
fi

# The bad patches, each one change to the good one
python3 - "$eco/eco_patch.json" "$build" "$macro_load" "$port_load" <<'EOF'
import copy, json, sys
good = json.load(open(sys.argv[1]))
build = sys.argv[2]
macro_cell, macro_pin = sys.argv[3].split()
port_cell, port_pin = sys.argv[4].split()
first = good["cells"][0]
first_pin = sorted(first["pins"])[0]
cases = {}
def case(name, edit):
    patch = copy.deepcopy(good)
    edit(patch)
    cases[name] = patch
case("patch_errors", lambda p: p["errors"].append("planted error"))
case("no_master", lambda p: p["cells"][0].update(master="NO_SUCH_MASTER"))
case("name_taken", lambda p: p["added_registers"][0].update(name="u_apb_if.req_reg"))
case("no_port", lambda p: p["cells"][0]["pins"].update({first_pin: {"port": "no_such_port", "index": 0}}))
case("no_cell", lambda p: p["cells"][0]["pins"].update({first_pin: {"cell": "no_such_cell", "pin": "Y"}}))
case("unknown_source", lambda p: p["cells"][0]["pins"].update({first_pin: {"const": 1}}))
case("rewire_no_cell", lambda p: p["rewires"][0].update(cell="no_such_cell"))
case("sweep_kept", lambda p: p["removed"].append("u_apb_if.req_reg"))
case("unplaced", lambda p: p["cells"].append({"name": "planted_unplaced", "master": "INVx1_ASAP7_75t_L",
                                              "pins": {}, "outputs": ["Y"]}))
new_source = {"new": first["name"], "pin": first["outputs"][0]}
case("sweep_macro", lambda p: p["rewires"].append({"cell": macro_cell, "pin": macro_pin, "to": new_source}))
case("sweep_port_buffer", lambda p: p["rewires"].append({"cell": port_cell, "pin": port_pin, "to": new_source}))
# The scan input of a new flop has no net until the flop joins its chain
flop_scan_input = {"cell": good["added_registers"][0]["name"], "pin": "SI"}
case("source_no_net", lambda p: p["cells"][0]["pins"].update({first_pin: flop_scan_input}))
# The good patch, for the cases whose fault is in the database or a setting
for name in ("no_chains", "setup_margin", "route_refused", "route_markers"):
    case(name, lambda p: None)
for name, patch in cases.items():
    with open(f"{build}/{name}.json", "w") as f:
        json.dump(patch, f, indent=1)
EOF

# apply_case NAME PATTERN [VARIABLE=VALUE]: the apply step on the patch NAME,
# with the setting or database given
apply_case() {
  local name=$1 pattern=$2
  shift 2
  mkdir -p "$build/$name"
  expect_failure "apply_$name" "$pattern" "$build/$name.log" \
    env ECO_STEP=apply ECO_IN="$flow/final.odb" ECO_SPEF="$flow/final.spef" ECO_PATCH="$build/$name.json" \
    ECO_OUT="$build/$name/out.odb" REPORT_DIR="$build/$name" "$@" $openroad flow/eco_functional.tcl
}

# NAME:CODE[:VARIABLE=VALUE], the long cases first: a setup margin that
# only resized start cells could meet, an iteration count that the router
# refuses, and no repair iterations after the router's first pass, whose
# markers then stay
cases="route_markers:FLW-0223:DETAIL_ROUTE_ITERATIONS=0 setup_margin:FLW-0217:ECO_SETUP_MARGIN=60
  route_refused:FLW-0220:DETAIL_ROUTE_ITERATIONS=-1 no_chains:FLW-0215:ECO_IN=$build/no_chains.odb
  patch_errors:FLW-0200 no_master:FLW-0201 name_taken:FLW-0202 no_port:FLW-0204 no_cell:FLW-0205
  source_no_net:FLW-0206 unknown_source:FLW-0207 rewire_no_cell:FLW-0209 sweep_macro:FLW-0211 sweep_kept:FLW-0213
  unplaced:FLW-0214 sweep_port_buffer:FLW-0225"
running=0
for entry in $cases; do
  rest=${entry#*:}
  setting=${rest#*:}
  [ "$setting" = "$rest" ] && setting=""
  apply_case "${entry%%:*}" "${rest%%:*}" $setting > "$build/${entry%%:*}.result" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
for entry in $cases; do
  result=$(cat "$build/${entry%%:*}.result" 2>/dev/null)
  if [ -z "$result" ]; then
    echo "FAIL apply_${entry%%:*}: no result"
    failed=1
    continue
  fi
  echo "$result"
  case $result in FAIL*) failed=1 ;; esac
  if [ -f "$build/${entry%%:*}/out.odb" ]; then
    echo "FAIL apply_${entry%%:*}: the step wrote a database"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "ECO FAULTS FAIL"
  exit 1
fi
echo "ECO FAULTS PASS: every planted fault stopped its step"
