#!/usr/bin/env python3
"""Logic difference of a functional ECO between two synthesized netlists.

Both netlists come from the same synthesis settings (flow/synth.tcl), so a
combinational cell of the new netlist that computes the same function of the
same registers, ports and macros as a cell of the old one has the same master
and the same inputs, recursively. Each net gets a structural key: a port bit,
a constant, a register's or macro's output by instance name and pin, or a
combinational cell's master with the keys of its inputs.

The patch covers the registers that the RTL change gives a new next state
(--registers, name patterns) and the registers that only the new netlist has
(--new-scope). From each such register's inputs the two fan-in cones are
aligned backwards: where both nets have the same key the old net serves;
where both are driven by cells of the same master and output pin, and the old
cell feeds nothing outside the patched cones, the old cell is kept and its
inputs are aligned in turn; anywhere else the old pin is rewired to the new
netlist's net, whose cells are added where the old netlist has no net of the
same key. Old cells that the rewiring leaves without loads are swept when the
patch is applied, and are listed here. Registers and logic outside the patch
whose keys differ only because the whole-design mapping moved stay as they
are: the equivalence check proves them.

Input: the two netlists as Yosys JSON (write_json after read_liberty -lib).
Output: a JSON patch for flow/eco_functional.tcl and a text report.
"""

import argparse
import fnmatch
import hashlib
import json
import sys
from collections import defaultdict

SEQUENTIAL = ("DFF", "SDF", "DLL", "ICG", "fakeram")
# Masters whose single-letter inputs are all interchangeable
SYMMETRIC = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR", "MAJ")
CLOCK_PINS = ("CLK",)


def is_sequential(cell_type):
    return cell_type.startswith(SEQUENTIAL)


def is_buffer(cell_type):
    return cell_type.startswith(("BUF", "HB"))


def pin_group(cell_type, pin):
    """Inputs in one group may be swapped without changing the function:
    A1 and A2 of an AO21, or A and B of a NAND2."""
    if len(pin) == 1 and cell_type.startswith(SYMMETRIC):
        return "*"
    if len(pin) == 2 and pin[1].isdigit():
        return pin[0]
    return pin


class Netlist:
    def __init__(self, path, top):
        with open(path) as f:
            data = json.load(f)
        module = data["modules"][top]
        self.cells = module["cells"]
        self.bit_name = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.port_bits[bit] = (name, index, port["direction"])
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.bit_name or net.get("hide_name", 0) == 0):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    if bit not in self.bit_name or not self.bit_name[bit].startswith("$"):
                        self.bit_name.setdefault(bit, label)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise SystemExit(f"{path}: cell {name} ({cell['type']}) pin {pin} has no direction")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        self._keys = {}

    def inputs(self, name):
        cell = self.cells[name]
        directions = cell["port_directions"]
        return sorted((pin, bits) for pin, bits in cell["connections"].items() if directions[pin] != "output")

    def outputs(self, name):
        cell = self.cells[name]
        directions = cell["port_directions"]
        return sorted((pin, bits) for pin, bits in cell["connections"].items() if directions[pin] == "output")

    def bit_key(self, bit):
        if not isinstance(bit, int):
            return f"const:{bit}"
        if bit in self._keys:
            return self._keys[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self._keys:
                stack.pop()
                continue
            if current in self.port_bits and current not in self.driver:
                name, index, _ = self.port_bits[current]
                self._keys[current] = f"port:{name}[{index}]"
                stack.pop()
                continue
            if current not in self.driver:
                self._keys[current] = f"undriven:{self.bit_name.get(current, current)}"
                stack.pop()
                continue
            cell_name, pin, index = self.driver[current]
            cell = self.cells[cell_name]
            if is_sequential(cell["type"]):
                self._keys[current] = f"reg:{cell_name}.{pin}[{index}]"
                stack.pop()
                continue
            pending = [b for _, bits in self.inputs(cell_name) for b in bits
                       if isinstance(b, int) and b not in self._keys]
            if pending:
                if len(stack) > 10 * len(self.cells) + 1000:
                    raise SystemExit("combinational loop while keying nets")
                stack.extend(pending)
                continue
            if is_buffer(cell["type"]):
                # A buffer carries its input's signal
                (in_pin, in_bits), = self.inputs(cell_name)
                (out_pin, out_bits), = self.outputs(cell_name)
                self._keys[out_bits[0]] = self.bit_key(in_bits[0])
                stack.pop()
                continue
            groups = defaultdict(list)
            for p, bits in self.inputs(cell_name):
                groups[pin_group(cell["type"], p)].append("|".join(self.bit_key(b) for b in bits))
            text = cell["type"] + "(" + ",".join(
                f"{g}=" + "&".join(sorted(keys)) for g, keys in sorted(groups.items())) + ")"
            digest = hashlib.sha1(text.encode()).hexdigest()[:16]
            for out_pin, out_bits in self.outputs(cell_name):
                for out_index, out_bit in enumerate(out_bits):
                    if isinstance(out_bit, int):
                        self._keys[out_bit] = f"comb:{digest}.{out_pin}[{out_index}]"
            stack.pop()
        return self._keys[bit]

    def cell_key(self, name):
        cell = self.cells[name]
        if is_sequential(cell["type"]):
            return f"reg:{name}"
        outs = self.outputs(name)
        return self.bit_key(outs[0][1][0]).rsplit(".", 1)[0]

    def input_keys(self, name):
        return {f"{pin}[{i}]": self.bit_key(b) for pin, bits in self.inputs(name) for i, b in enumerate(bits)}

    def cone(self, roots):
        """Combinational cells in the fan-in of the given bits, up to registers and ports."""
        found = set()
        stack = [b for b in roots if isinstance(b, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in self.driver:
                continue
            name = self.driver[bit][0]
            if is_sequential(self.cells[name]["type"]) or name in found:
                continue
            found.add(name)
            stack.extend(b for _, bits in self.inputs(name) for b in bits if isinstance(b, int))
        return found


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="name patterns of the registers whose next state the RTL change alters")
    parser.add_argument("--new-scope", nargs="+", required=True,
                        help="name patterns within which the new netlist may add registers")
    parser.add_argument("--clock", nargs="+", default=[],
                        help="NEW=REF: the new register NEW takes the clock net of register REF")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    errors = []

    old_regs = {n for n, c in old.cells.items() if is_sequential(c["type"])}
    new_regs = {n for n, c in new.cells.items() if is_sequential(c["type"])}
    added_regs = sorted(n for n in new_regs - old_regs if matches(n, args.new_scope))
    changed_regs = sorted(n for n in new_regs & old_regs if matches(n, args.registers))
    for pattern in args.registers:
        if not any(fnmatch.fnmatchcase(n, pattern) for n in changed_regs):
            errors.append(f"register pattern {pattern} matches no register of both netlists")
    for name in changed_regs:
        if old.cells[name]["type"] != new.cells[name]["type"]:
            errors.append(f"register {name} changed master")
    unchanged = [n for n in changed_regs if old.input_keys(n) == new.input_keys(n)]

    # Old cells whose every load lies in the patched registers' cones: only
    # these may be kept and rewired, since a change to them reaches nothing else
    roots = {(n, pin) for n in changed_regs for pin, _ in old.inputs(n)}
    old_cone = old.cone([b for n in changed_regs for _, bits in old.inputs(n) for b in bits])
    exclusive = set()
    changed = True
    while changed:
        changed = False
        for name in old_cone:
            if name in exclusive:
                continue
            ok = True
            for _, bits in old.outputs(name):
                for bit in bits:
                    for load, pin, _ in old.loads.get(bit, []):
                        if not ((load, pin) in roots or load in exclusive):
                            ok = False
                    if bit in old.port_bits:
                        ok = False
            if ok:
                exclusive.add(name)
                changed = True

    def skip_buffers(netlist, bit):
        while isinstance(bit, int) and bit in netlist.driver and is_buffer(netlist.cells[netlist.driver[bit][0]]["type"]):
            (_, in_bits), = netlist.inputs(netlist.driver[bit][0])
            bit = in_bits[0]
        return bit

    # Backward alignment
    paired = {}        # new cell -> old cell
    paired_old = set()
    rewires = []       # (old cell, pin, index, new bit)

    def align(new_bit, old_bit):
        """True if the old net already carries the new net's function."""
        if new.bit_key(new_bit) == old.bit_key(old_bit):
            return True
        if not isinstance(new_bit, int) or not isinstance(old_bit, int):
            return False
        # Buffers carry their input's signal: align what drives them
        new_bit = skip_buffers(new, new_bit)
        old_bit = skip_buffers(old, old_bit)
        if not isinstance(new_bit, int) or not isinstance(old_bit, int):
            return False
        if new_bit not in new.driver or old_bit not in old.driver:
            return False
        new_cell, new_pin, new_index = new.driver[new_bit]
        old_cell, old_pin, old_index = old.driver[old_bit]
        if new_cell in paired:
            return paired[new_cell] == old_cell and (new_pin, new_index) == (old_pin, old_index)
        if (is_sequential(new.cells[new_cell]["type"]) or is_sequential(old.cells[old_cell]["type"])
                or new.cells[new_cell]["type"] != old.cells[old_cell]["type"]
                or is_buffer(new.cells[new_cell]["type"])
                or (new_pin, new_index) != (old_pin, old_index)
                or old_cell in paired_old or old_cell not in exclusive):
            return False
        paired[new_cell] = old_cell
        paired_old.add(old_cell)
        align_pins(new_cell, old_cell)
        return True

    def align_pins(new_cell, old_cell):
        """Aligns the inputs of two cells of one master, swapping like pins
        where that lets an old net serve."""
        cell_type = new.cells[new_cell]["type"]
        groups = defaultdict(list)
        for pin, bits in new.inputs(new_cell):
            if pin in CLOCK_PINS:
                continue
            groups[pin_group(cell_type, pin)].append(pin)
        for group, pins in groups.items():
            new_bits = {p: new.cells[new_cell]["connections"][p][0] for p in pins}
            old_bits = {p: old.cells[old_cell]["connections"][p][0] for p in pins}
            assignment = {}
            free_old = list(pins)
            for p in pins:
                for q in free_old:
                    if new.bit_key(new_bits[p]) == old.bit_key(old_bits[q]):
                        assignment[p] = q
                        free_old.remove(q)
                        break
            for p in pins:
                if p not in assignment:
                    assignment[p] = free_old.pop(0)
            for p, q in assignment.items():
                if not align(new_bits[p], old_bits[q]):
                    rewires.append((old_cell, q, 0, new_bits[p]))

    sys.setrecursionlimit(100000)
    for name in changed_regs:
        align_pins(name, name)

    # Sources of rewired pins and of added cells' inputs
    old_by_key = {}
    for name, cell in old.cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    old_by_key.setdefault(old.bit_key(bit), (name, pin, bit))
    for bit, (name, index, direction) in old.port_bits.items():
        if direction == "input":
            old_by_key.setdefault(old.bit_key(bit), None)
    added = {}
    order = []

    def source(bit):
        if not isinstance(bit, int):
            return {"const": bit}
        key = new.bit_key(bit)
        if bit in new.port_bits and bit not in new.driver:
            name, index, _ = new.port_bits[bit]
            return {"port": name, "index": index}
        if bit not in new.driver:
            errors.append(f"undriven net {new.bit_name.get(bit, bit)} in the new netlist")
            return {"missing": str(bit)}
        cell, pin, index = new.driver[bit]
        if is_buffer(new.cells[cell]["type"]):
            # The layout's repair buffers the nets anew
            (_, in_bits), = new.inputs(cell)
            return source(in_bits[0])
        if cell in paired:
            return {"cell": paired[cell], "pin": pin}
        if key in old_by_key and old_by_key[key] is not None:
            name, old_pin, old_bit = old_by_key[key]
            # The layout's repair removes synthesis buffers: name the signal
            # at the first driver before them
            while is_buffer(old.cells[name]["type"]):
                (_, in_bits), = old.inputs(name)
                upstream = in_bits[0]
                if not isinstance(upstream, int):
                    return {"const": upstream}
                if upstream not in old.driver:
                    port, index, _ = old.port_bits[upstream]
                    return {"port": port, "index": index}
                name, old_pin, _ = old.driver[upstream]
                old_bit = upstream
            return {"cell": name, "pin": old_pin, "net": old.bit_name.get(old_bit)}
        if is_sequential(new.cells[cell]["type"]):
            if cell in added_regs:
                return {"new": cell, "pin": pin}
            errors.append(f"register {cell} of the new netlist is read by the patch but is in neither netlist's scope")
            return {"missing": cell}
        if cell not in added:
            added[cell] = None
            pins = {}
            for in_pin, in_bits in new.inputs(cell):
                if len(in_bits) != 1:
                    errors.append(f"{cell} pin {in_pin} is a bus")
                pins[in_pin] = source(in_bits[0])
            added[cell] = pins
            order.append(cell)
        return {"new": cell, "pin": pin}

    rewire_list = []
    for old_cell, pin, index, bit in rewires:
        if len(old.cells[old_cell]["connections"][pin]) != 1:
            errors.append(f"{old_cell} pin {pin} is a bus")
        rewire_list.append({"cell": old_cell, "pin": pin, "to": source(bit)})
    clock_refs = dict(entry.split("=", 1) for entry in args.clock)
    register_list = []
    for name in added_regs:
        pins = {}
        for pin, bits in new.inputs(name):
            if pin in CLOCK_PINS:
                ref = clock_refs.get(name)
                if ref is None or ref not in new.cells or ref not in old.cells:
                    errors.append(f"new register {name} has no clock reference (--clock {name}=REGISTER)")
                    continue
                if new.cells[ref]["connections"][pin] != bits:
                    errors.append(f"new register {name} and its clock reference {ref} have different clocks")
                pins[pin] = {"clock_of": ref, "pin": pin}
                continue
            pins[pin] = source(bits[0])
        register_list.append({"name": name, "master": new.cells[name]["type"], "pins": pins,
                              "outputs": [pin for pin, _ in new.outputs(name)]})
    cell_list = [{"name": name, "master": new.cells[name]["type"], "pins": added[name],
                  "outputs": [pin for pin, _ in new.outputs(name)]} for name in order]

    # Old cells that lose every load once the pins are rewired; an old cell
    # that a new cell or a rewired pin reads stays
    dropped_pins = {(c, p) for c, p, _, _ in rewires}
    referenced = set()

    def collect(value):
        if isinstance(value, dict):
            if "cell" in value:
                referenced.add(value["cell"])
            for item in value.values():
                collect(item)
        elif isinstance(value, list):
            for item in value:
                collect(item)
    collect([c["pins"] for c in register_list + cell_list])
    collect([e["to"] for e in rewire_list])
    swept = set()
    changed = True
    while changed:
        changed = False
        for name in old_cone:
            if name in swept or name in referenced:
                continue
            live = False
            for _, bits in old.outputs(name):
                for bit in bits:
                    if bit in old.port_bits:
                        live = True
                    for load, pin, _ in old.loads.get(bit, []):
                        if load not in swept and (load, pin) not in dropped_pins:
                            live = True
            if not live:
                swept.add(name)
                changed = True
    # A kept old cell whose new source is itself swept would be a loop of dead logic
    for entry in rewire_list:
        if entry["cell"] in swept:
            errors.append(f"rewired cell {entry['cell']} is swept")

    masters = defaultdict(int)
    for cell in register_list + cell_list:
        masters[cell["master"]] += 1
    swept_masters = defaultdict(int)
    for name in swept:
        swept_masters[old.cells[name]["type"]] += 1
    rewired_cells = sorted({e["cell"] for e in rewire_list})

    patch = {
        "generator": "scripts/eco_diff.py",
        "registers": args.registers, "new_scope": args.new_scope,
        "added_registers": register_list, "cells": cell_list,
        "rewires": rewire_list, "removed": sorted(swept),
        "unchanged_registers": unchanged,
        "difference": {"added": len(register_list) + len(cell_list), "removed": len(swept),
                       "rewired_cells": len(rewired_cells), "rewired_pins": len(rewire_list)},
        "errors": errors,
    }
    with open(args.patch, "w") as f:
        json.dump(patch, f, indent=1)
        f.write("\n")

    with open(args.report, "w") as f:
        f.write("# Generated by scripts/eco_diff.py: logic difference of the ECO's synthesized netlists\n")
        f.write(f"old netlist: {len(old.cells)} cells; new netlist: {len(new.cells)} cells\n")
        f.write(f"registers with a new next state (patterns): {' '.join(args.registers)}\n")
        f.write(f"  {len(changed_regs)} registers, of which {len(unchanged)} have the same input keys: {' '.join(unchanged)}\n")
        f.write(f"registers added: {len(register_list)}: {' '.join(r['name'] for r in register_list)}\n")
        f.write(f"combinational cells added: {len(cell_list)}\n")
        f.write(f"old cells kept with rewired inputs: {len(rewired_cells)} ({len(rewire_list)} pins)\n")
        f.write(f"old cells swept (no loads left): {len(swept)}\n")
        f.write(f"synthesized difference: {patch['difference']['added']} cells added, {len(swept)} removed, "
                f"{len(rewired_cells)} rewired\n")
        f.write("added by master:\n")
        for master, count in sorted(masters.items()):
            f.write(f"  {count:4d}  {master}\n")
        f.write("swept by master:\n")
        for master, count in sorted(swept_masters.items()):
            f.write(f"  {count:4d}  {master}\n")
        f.write("added cells (new netlist name, master, inputs):\n")
        for cell in register_list + cell_list:
            inputs = " ".join(f"{p}={v.get('new') or v.get('cell') or v.get('port') or v.get('const')}"
                              f"{'.' + v['pin'] if 'pin' in v else ''}" for p, v in sorted(cell["pins"].items()))
            f.write(f"  {cell['name']}  {cell['master']}  {inputs}\n")
        f.write("rewired pins (old cell/pin <- source):\n")
        for entry in rewire_list:
            v = entry["to"]
            f.write(f"  {entry['cell']}/{entry['pin']} <- {v.get('new') or v.get('cell') or v.get('port') or v.get('const')}"
                    f"{'.' + v['pin'] if 'pin' in v else ''}\n")
        f.write("swept cells:\n")
        for name in sorted(swept):
            f.write(f"  {name}  {old.cells[name]['type']}\n")
        f.write(f"errors: {len(errors)}\n")
        for error in errors:
            f.write(f"  {error}\n")
    with open(args.report) as f:
        print(f.read().split("added cells (")[0])
    if errors:
        print(f"eco_diff: {len(errors)} errors", file=sys.stderr)
        for error in errors[:20]:
            print(f"  {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
