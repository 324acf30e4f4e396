#!/usr/bin/env bash
# Scan shift check on copies of the netlist and chain table with one planted fault each
set -u

netlist=${NETLIST:-build/flow/final.v}
chains_table=${CHAINS:-build/flow/reports/final.scan_chains.tsv}
build=${BUILD_DIR:-build/scan/faults}
threads=${THREADS:-4}

for file in "$netlist" "$chains_table"; do
  if [ ! -f "$file" ]; then
    echo "FAIL scan shift faults: $file is missing"
    echo "scan shift faults: 0/0 detected"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# check NAME NETLIST TABLE: runs the check into $build/NAME.log, returns its status
check() {
  NETLIST=$2 CHAINS=$3 BUILD_DIR=$build/$1 MODEL_CACHE=$build/models THREADS=$threads \
    scripts/scan_shift_check.sh > "$build/$1.log" 2>&1
}

# Clean run
if ! check clean "$netlist" "$chains_table"; then
  echo "FAIL scan shift faults: the check does not pass on $netlist"
  grep -E '^(FAIL|ERROR)' "$build/clean.log" | head -10
  echo "scan shift faults: 0/0 detected"
  exit 1
fi
echo "PASS scan shift faults clean: $(grep '^SCAN_SHIFT' "$build/clean.log")"

# plant FAULT: writes $build/FAULT.v and $build/FAULT.tsv, copies of the
# inputs with one fault, and prints what it changed
plant() {
  python3 - "$netlist" "$chains_table" "$build/$1.v" "$build/$1.tsv" "$1" <<'EOF'
import re
import sys

netlist_path, table_path, netlist_out, table_out, fault = sys.argv[1:]

with open(table_path) as table:
    header = table.readline()
    rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
chains = {}
for chain, position, name in rows:
    chains.setdefault(int(chain), []).append((int(position), name))
chains = {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}

with open(netlist_path) as netlist:
    lines = netlist.readlines()


# Table names escape their brackets, netlist names are escaped identifiers
def plain(name):
    return name.replace("\\", "")


# Scan input and output of every scan flop, by instance name
flops = {}
current = None
for number, line in enumerate(lines):
    start = re.match(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(", line)
    if start:
        current = plain(start.group(1))
        flops[current] = {}
    if current is None:
        continue
    for pin, net in re.findall(r"\.(SI|QN)\((.*?)\)(?=[,)])", line):
        flops[current][pin] = (number, net)
    if line.rstrip().endswith(");"):
        current = None


def scan_input(name):
    return flops[plain(name)]["SI"][1]


def output(name):
    return flops[plain(name)]["QN"][1]


def connect_scan_input(name, net):
    number, old = flops[plain(name)]["SI"]
    lines[number] = lines[number].replace(f".SI({old})", f".SI({net})", 1)
    print(f"{name}: SI {old} -> {net}")


def flop(chain, position):
    return chains[chain][position]


if fault == "si_tied":
    connect_scan_input(flop(3, 600), "1'b0")
elif fault == "si_swapped":
    first, second = flop(2, 100), flop(5, 900)
    first_net, second_net = scan_input(first), scan_input(second)
    connect_scan_input(first, second_net)
    connect_scan_input(second, first_net)
elif fault == "flop_bypassed":
    connect_scan_input(flop(4, 701), scan_input(flop(4, 700)))
elif fault == "unbalanced":
    # The first 200 flops of chain 6 move to the head of chain 7, in the
    # netlist and the table alike, so that only the balance is wrong
    moved = chains[6][:200]
    head_net, tail_net = scan_input(chains[6][0]), scan_input(chains[7][0])
    connect_scan_input(chains[6][200], head_net)
    connect_scan_input(chains[7][0], output(moved[-1]))
    connect_scan_input(moved[0], tail_net)
    chains[7] = moved + chains[7]
    chains[6] = chains[6][200:]
elif fault == "table_longer":
    moved = chains[1].pop()
    chains[0].append(moved)
    print(f"table: {moved} moved from the end of chain 1 to the end of chain 0")
elif fault == "table_order":
    chains[5][300], chains[5][301] = chains[5][301], chains[5][300]
    print("table: positions 300 and 301 of chain 5 swapped")
elif fault == "table_sync_end":
    last = len(chains[2]) - 1
    chain, position = next((c, p) for c, members in chains.items() for p, name in enumerate(members)
                           if re.search(r"(^|\.)stage1(\\?\[[0-9]+\\?\])?_reg$", name))
    chains[2][last], chains[chain][position] = chains[chain][position], chains[2][last]
    print(f"table: {chains[2][last]} swapped to the end of chain 2")
else:
    sys.exit(f"unknown fault {fault}")

with open(netlist_out, "w") as netlist:
    netlist.writelines(lines)
with open(table_out, "w") as table:
    table.write(header)
    for chain in sorted(chains):
        for position, name in enumerate(chains[chain]):
            table.write(f"{chain}\t{position}\t{name}\n")
EOF
}

# Plant every fault
faults=(si_tied si_swapped flop_bypassed table_longer table_order table_sync_end unbalanced)
for fault in "${faults[@]}"; do
  if ! plant "$fault" > "$build/$fault.plant.log" 2>&1; then
    echo "FAIL scan shift fault $fault: could not plant it"
    cat "$build/$fault.plant.log"
  fi
done

# The checks run side by side with one thread each. The faults in the table
# alone reuse the model of the clean run.
for fault in "${faults[@]}"; do
  [ -f "$build/$fault.v" ] || continue
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  (
    threads=1
    check "$fault" "$build/$fault.v" "$build/$fault.tsv"
    echo $? > "$build/$fault.status"
  ) &
done
wait

# expect FAULT PATTERN...: the check must have failed on FAULT with every
# PATTERN in its output
detected=0
planted=0
expect() {
  local fault=$1
  shift
  planted=$((planted + 1))
  if [ ! -f "$build/$fault.status" ]; then
    echo "FAIL scan shift fault $fault: the check did not run"
    return
  fi
  local status
  status=$(cat "$build/$fault.status")
  local pattern
  for pattern in "$@"; do
    if ! grep -qE "$pattern" "$build/$fault.log"; then
      echo "FAIL scan shift fault $fault: status $status, no line matching '$pattern'"
      grep -E '^(chain|ERROR|FAIL|SCAN_SHIFT)' "$build/$fault.log" | head -12
      return
    fi
  done
  if [ "$status" -eq 0 ]; then
    echo "FAIL scan shift fault $fault: the check passed"
    return
  fi
  detected=$((detected + 1))
  echo "PASS scan shift fault $fault: $(grep -E "$1" "$build/$fault.log" | head -1)"
}

# Broken links in the netlist
expect si_tied '^chain 3 FAIL' '^SCAN_SHIFT FAIL$'
expect si_swapped '^chain 2 FAIL' '^chain 5 FAIL' '^SCAN_SHIFT FAIL$'
expect flop_bypassed "^chain 4 FAIL.*shifts as $(($(awk -F'\t' '$1 == 4' "$chains_table" | wc -l) - 1)) flops"

# Chain table against a good netlist
expect table_longer "^chain 0 FAIL.*shifts as $(awk -F'\t' '$1 == 0' "$chains_table" | wc -l) flops"
expect table_order '^ERROR chain 5 position 30[012] .* is driven by' '^chain 5 PASS'
expect table_sync_end '^ERROR chain 2 ends on synchronizer first stage' '^chain 2 PASS'

# Consistent netlist and table, chains out of balance
expect unbalanced '^ERROR chain 6 has [0-9]+ flops, -' '^chain 6 PASS' '^chain 7 PASS'

# Missing input
planted=$((planted + 1))
NETLIST=$build/none.v CHAINS=$chains_table BUILD_DIR=$build/missing_netlist scripts/scan_shift_check.sh \
  > "$build/missing_netlist.log" 2>&1
if [ $? -ne 0 ] && grep -q '^FAIL scan_shift: netlist .* is missing' "$build/missing_netlist.log"; then
  detected=$((detected + 1))
  echo "PASS scan shift fault missing_netlist: $(grep '^FAIL' "$build/missing_netlist.log")"
else
  echo "FAIL scan shift fault missing_netlist: not reported"
fi

echo "scan shift faults: $detected/$planted detected"
[ "$detected" -eq "$planted" ]
