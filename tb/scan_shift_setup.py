"""Chain table checks and generated sources for the scan shift run."""
import argparse
import re
import sys

CONTROL_PORTS = ["core_clk", "pclk", "core_rst_n", "presetn", "scan_enable", "test_mode"]
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
ASSIGNMENT = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;")
PIN = re.compile(r"\.(\w+)\((\\\S+\s|[^(){},]+)\)")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1(\\?\[[0-9]+\\?\])?_reg$")
SCAN_FLOP = re.compile(r"^SDFH")
LINK_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def plain_name(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    module = None
    ports = []
    masters = set()
    scan_flops = {}
    buffers = {}
    instance = None
    with open(path) as netlist:
        for line in netlist:
            if module is None:
                found = re.match(r"^\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                continue
            if line.startswith("endmodule"):
                break
            declaration = PORT_DECLARATION.match(line)
            if declaration:
                direction, _, high, low, name = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else None
                ports.append((direction, name.lstrip("\\"), width))
                continue
            assignment = ASSIGNMENT.match(line)
            if assignment:
                buffers[plain_name(assignment.group(1))] = (plain_name(assignment.group(2)), False)
                continue
            start = INSTANCE.match(line)
            if start and start.group(1) not in ("module", "wire", "input", "output", "inout"):
                instance = (start.group(1), plain_name(start.group(2)), {})
                masters.add(instance[0])
            if instance is None:
                continue
            for pin, net in PIN.findall(line):
                instance[2][pin] = plain_name(net)
            if line.rstrip().endswith(");"):
                master, name, pins = instance
                if SCAN_FLOP.match(master):
                    scan_flops[name] = pins
                elif LINK_CELL.match(master) and "A" in pins and "Y" in pins:
                    buffers[pins["Y"]] = (pins["A"], master.startswith(("INV", "CKINV")))
                instance = None
    return module, ports, masters, scan_flops, buffers


def check_links(lengths, members, scan_flops, buffers):
    # Walk every link of the table back from its load to its driver, through
    # buffers and inverters, in the netlist as written
    errors = []
    driven_by_flop = {pins["QN"]: name for name, pins in scan_flops.items() if "QN" in pins}

    def driver(net):
        inversions = 0
        for _ in range(100):
            if net in driven_by_flop:
                return driven_by_flop[net], inversions
            if net not in buffers:
                return net, inversions
            net, inverting = buffers[net]
            inversions += inverting
        return net, inversions

    for chain, length in enumerate(lengths):
        if length == 0 or sorted(members[chain]) != list(range(length)):
            continue
        names = [members[chain][position] for position in range(length)]
        loads = [(f"scan_out[{chain}]", f"scan_out[{chain}]")]
        loads += [(f"position {position} ({names[position]})", scan_flops.get(names[position], {}).get("SI"))
                  for position in range(length - 1, -1, -1)]
        expected = names[::-1] + [f"scan_in[{chain}]"]
        inversions = 0
        wrong = 0
        for (load, net), source in zip(loads, expected):
            found, extra = (None, 0) if net is None else driver(net)
            inversions += extra
            if found != source:
                wrong += 1
                if wrong <= 3:
                    errors.append(f"chain {chain} {load} is driven by {found}, the table gives {source}")
        if wrong > 3:
            errors.append(f"chain {chain} has {wrong} links unlike the table")
        if inversions % 2:
            errors.append(f"chain {chain} has {inversions} inverters on its links, so its polarity is not its length's")
    return errors


def connection(name, signals):
    # Bit-blasted bus ports come out of write_verilog as escaped names (\scan_in[3] )
    bit = re.match(r"^(\w+)\[(\d+)\]$", name)
    if bit and bit.group(1) in signals:
        return f"{bit.group(1)}[{bit.group(2)}]"
    if name in signals:
        return name
    return None


def write_wrapper(path, module, ports, chains):
    signals = set(CONTROL_PORTS) | {"scan_in", "scan_out"}
    found = {}
    lines = []
    for direction, name, width in ports:
        target = connection(name, signals)
        pin = f"\\{name} " if not re.match(r"^\w+$", name) else name
        if target is None:
            lines.append(f"    .{pin}()" if direction == "output" else f"    .{pin}('0)")
            continue
        base = target.split("[")[0]
        found[base] = found.get(base, 0) + (width or 1)
        lines.append(f"    .{pin}({target})")

    errors = []
    for name in CONTROL_PORTS:
        if found.get(name) != 1:
            errors.append(f"port {name} is missing from the netlist")
    for name in ("scan_in", "scan_out"):
        if found.get(name) != chains:
            errors.append(f"the netlist has {found.get(name, 0)} {name} bits, the flow sets {chains} chains")
    if errors:
        return errors

    with open(path, "w") as wrapper:
        wrapper.write(f"// Generated by tb/scan_shift_setup.py from the ports of {module}\n")
        wrapper.write("module scan_shift_dut (\n")
        wrapper.write("".join(f"  input  logic {name},\n" for name in CONTROL_PORTS))
        wrapper.write(f"  input  logic [{chains - 1}:0] scan_in,\n")
        wrapper.write(f"  output logic [{chains - 1}:0] scan_out\n);\n\n")
        wrapper.write(f"  {module} netlist (\n")
        wrapper.write(",\n".join(lines))
        wrapper.write("\n  );\n\nendmodule\n")
    return []


def write_stubs(path, masters, models):
    # Clock gates of other sizes share the pins and function of the modelled one
    errors = []
    with open(path, "w") as stubs:
        stubs.write("// Generated by tb/scan_shift_setup.py for cells without a Liberty function\n")
        for master in sorted(masters - models):
            if CLOCK_GATE.match(master) and "ICGx2_ASAP7_75t_L" in models:
                stubs.write(f"\nmodule {master} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);\n")
                stubs.write("  ICGx2_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n")
                stubs.write("endmodule\n")
            elif PHYSICAL_ONLY.match(master):
                stubs.write(f"\nmodule {master};\nendmodule\n")
            else:
                errors.append(f"no simulation model for {master}")
    return errors


def read_chains(path, chains, scan_flops, balance_pct):
    errors = []
    members = {chain: {} for chain in range(chains)}
    owner = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["chain", "position"] or len(header) != 3:
            return None, None, [f"{path} has the header {header}, expected chain, position and a name"]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                errors.append(f"{path} line {number} is not chain, position, name")
                continue
            chain, position, name = int(fields[0]), int(fields[1]), plain_name(fields[2])
            if chain >= chains:
                errors.append(f"{path} line {number} names chain {chain}, the design has {chains}")
                continue
            if position in members[chain]:
                errors.append(f"chain {chain} has position {position} twice")
            if name in owner:
                errors.append(f"{name} is in chains {owner[name]} and {chain}")
            if name not in scan_flops:
                errors.append(f"{name} in chain {chain} is not a scan flop of the netlist")
            members[chain][position] = name
            owner[name] = chain

    lengths = []
    for chain in range(chains):
        length = len(members[chain])
        lengths.append(length)
        if length == 0:
            errors.append(f"chain {chain} is empty in the table")
            continue
        if sorted(members[chain]) != list(range(length)):
            errors.append(f"chain {chain} positions are not 0 to {length - 1}")
            continue
        last = members[chain][length - 1]
        if SYNC_FIRST_STAGE.search(last):
            errors.append(f"chain {chain} ends on synchronizer first stage {last}")
    missing = len(set(scan_flops) - set(owner))
    if missing:
        errors.append(f"{missing} of {len(scan_flops)} scan flops of the netlist are in no chain")

    if all(lengths):
        mean = sum(lengths) / chains
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        for chain, length in enumerate(lengths):
            deviation = 100.0 * (length - mean) / mean
            if abs(deviation) > balance_pct:
                errors.append(f"chain {chain} has {length} flops, {deviation:+.1f}% from the mean of {mean:.1f}, "
                              f"outside {balance_pct}%")
        if spread > balance_pct:
            errors.append(f"chains differ by {spread:.1f}%, more than {balance_pct}%")
        print(f"balance: mean {mean:.1f}, longest {max(lengths)}, shortest {min(lengths)}, spread {spread:.2f}%, "
              f"limit {balance_pct}%")
    for chain, length in enumerate(lengths):
        print(f"table chain {chain}: {length} flops, {'inverting' if length % 2 else 'non-inverting'}, "
              f"ends on {members[chain].get(length - 1, 'nothing')}")
    return lengths, members, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains-table", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--balance-pct", type=float, required=True)
    parser.add_argument("--models", required=True, help="file listing the modules that have a model")
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    module, ports, masters, scan_flops, buffers = read_netlist(args.netlist)
    if module is None or not ports:
        print(f"ERROR {args.netlist} has no module header")
        return 1
    with open(args.models) as listing:
        models = set(listing.read().split())

    errors = write_wrapper(args.wrapper, module, ports, args.chains)
    errors += write_stubs(args.stubs, masters, models)
    lengths, members, table_errors = read_chains(args.chains_table, args.chains, scan_flops, args.balance_pct)
    errors += table_errors
    if lengths:
        errors += check_links(lengths, members, scan_flops, buffers)
    print(f"netlist: module {module}, {len(scan_flops)} scan flops, {len(masters)} cell types")

    if lengths:
        with open(args.plusargs, "w") as plusargs:
            plusargs.write(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)) + "\n")
    for error in errors[:40]:
        print(f"ERROR {error}")
    if len(errors) > 40:
        print(f"ERROR and {len(errors) - 40} more")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
