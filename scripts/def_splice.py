"""Splice the routed wiring of the metal revision's changed nets into the patched DEF.

usage: def_splice.py PATCHED_DEF ROUTED_DEF NETS OUT_DEF
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def sections(lines):
    # Start and end line of each top-level section
    found = {}
    for number, line in enumerate(lines):
        start = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS)\s+(\d+)\s*;", line)
        if start:
            found[start.group(1)] = [number, None]
        end = re.match(r"^END\s+(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS)\b", line)
        if end and end.group(1) in found:
            found[end.group(1)][1] = number
    return found


def entries(lines, span):
    # Entries of a section as (name, lines), each from "- name" to its ";"
    result = []
    current = None
    for line in lines[span[0] + 1:span[1]]:
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start and current is None:
            current = [plain(start.group(1)), [line]]
        elif current is not None:
            current[1].append(line)
        else:
            raise SystemExit(f"def_splice: unparsed line in a section: {line.rstrip()}")
        if current is not None and line.rstrip().endswith(";"):
            result.append((current[0], current[1]))
            current = None
    if current is not None:
        raise SystemExit(f"def_splice: entry {current[0]} has no end")
    return result


def main():
    patched_path, routed_path, nets_path, out_path = sys.argv[1:5]
    patched = open(patched_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    changed = [plain(line.strip()) for line in open(nets_path) if line.strip() and not line.startswith("#")]
    if not changed:
        raise SystemExit("def_splice: no changed nets")

    patched_sections = sections(patched)
    routed_sections = sections(routed)
    for name in ("NETS",):
        if name not in patched_sections or name not in routed_sections:
            raise SystemExit(f"def_splice: a DEF has no {name} section")

    # Changed nets' routed entries
    routed_nets = dict(entries(routed, routed_sections["NETS"]))
    for net in changed:
        if net not in routed_nets:
            raise SystemExit(f"def_splice: changed net {net} is not among the routed DEF's nets")
        if "ROUTED" not in "".join(routed_nets[net]):
            raise SystemExit(f"def_splice: changed net {net} has no wiring in the routed DEF")

    # Vias that the routed wiring uses and the patched DEF lacks
    patched_vias = dict(entries(patched, patched_sections["VIAS"])) if "VIAS" in patched_sections else {}
    routed_vias = dict(entries(routed, routed_sections["VIAS"])) if "VIAS" in routed_sections else {}
    wiring = "".join(line for net in changed for line in routed_nets[net])
    new_vias = []
    for name, text in routed_vias.items():
        if not re.search(r"(?<![\w\\])" + re.escape(name) + r"(?![\w\\])", wiring):
            continue
        if name in patched_vias:
            if "".join(patched_vias[name]).split() != "".join(text).split():
                raise SystemExit(f"def_splice: via {name} differs between the two DEFs")
            continue
        new_vias.append((name, text))
    if new_vias and "VIAS" not in patched_sections:
        raise SystemExit("def_splice: the patched DEF has no VIAS section for the new vias")

    # The patched DEF with the new vias and the changed nets' entries
    replaced = set()
    out = []
    nets_span = patched_sections["NETS"]
    vias_span = patched_sections.get("VIAS", [None, None])
    number = 0
    while number < len(patched):
        line = patched[number]
        if number == vias_span[0]:
            count = len(patched_vias) + len(new_vias)
            out.append(re.sub(r"VIAS\s+\d+", f"VIAS {count}", line))
        elif number == vias_span[1]:
            for _, text in new_vias:
                out.extend(text)
            out.append(line)
        elif nets_span[0] < number < nets_span[1]:
            start = re.match(r"^\s*-\s+(\S+)", line)
            if start and plain(start.group(1)) in changed:
                name = plain(start.group(1))
                while not patched[number].rstrip().endswith(";"):
                    number += 1
                out.extend(routed_nets[name])
                replaced.add(name)
            else:
                out.append(line)
        else:
            out.append(line)
        number += 1
    missing = set(changed) - replaced
    if missing:
        raise SystemExit(f"def_splice: changed nets not in the patched DEF: {sorted(missing)}")
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"def_splice: {len(replaced)} nets spliced, {len(new_vias)} vias added")


if __name__ == "__main__":
    main()
