#!/usr/bin/env python3
"""Layout picture of one layout_dump.tcl table, every cell coloured by its unit, with a legend.

With MARK set to a file of instance names (one a line, # for comments), those
cells are drawn black inside a black ring, as the changed cells of an ECO.
With ISLANDS set to a spare map (flow/spares.tcl), each island's cells are
drawn black inside one ring."""
import os
import struct
import sys
import zlib

import klayout.db
import numpy

table, units_table, output = sys.argv[1:4]
die_width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000

UNIT_COLOURS = [(214, 39, 40), (31, 119, 180), (44, 160, 44), (255, 127, 14), (148, 103, 189),
                (23, 190, 207), (227, 119, 194), (188, 189, 34), (140, 86, 75), (57, 59, 121),
                (128, 0, 0), (0, 128, 128), (255, 0, 255), (255, 215, 0), (0, 255, 0)]
CLASS_COLOURS = {"clock tree": (20, 20, 20), "unattributed": (150, 150, 150),
                 "tap and end cap": (200, 200, 200), "fill": (236, 236, 236)}
MACRO_KINDS = {"u_xbar": ("candidate bank", (112, 112, 112)),
               "u_weight_mem": ("weight memory", (64, 64, 64))}
SUPERSAMPLE = 3


def fail(message):
    sys.exit("layout_image.py: " + message)


# Units of the hierarchical synthesis run, by standard-cell area, so that every
# stage gives a unit the same colour
units = []
with open(units_table) as lines:
    if next(lines).split("\t")[:2] != ["instance", "module"]:
        fail(units_table + " has no instance/module header")
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail("%s: unparsed line %r" % (units_table, line))
        try:
            synthesis_area = float(fields[3]) - float(fields[4])
        except ValueError:
            fail("%s: unparsed line %r" % (units_table, line))
        if fields[0] != "-":
            units.append((-synthesis_area, fields[0]))
units = [unit for size, unit in sorted(units)]
if not units:
    fail(units_table + " lists no units")

# Cells, nets and pins of the checkpoint
cells = {}
nets = []
pins = []
die = None
with open(table) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "cell" and len(fields) == 9:
                box = tuple(int(value) for value in fields[5:9])
                cells[fields[1]] = (fields[2], fields[3] == "1", fields[4], box)
            elif fields[0] in ("net", "clock") and len(fields) == 3:
                drivers = fields[1].split(",") if fields[1] else []
                loads = fields[2].split(",") if fields[2] else []
                nets.append((fields[0], drivers, loads))
            elif fields[0] == "pin" and len(fields) == 5:
                pins.append(tuple(int(value) for value in fields[1:5]))
            elif fields[0] == "die" and len(fields) == 6:
                dbu = int(fields[1])
                die = tuple(int(value) for value in fields[2:6])
            else:
                raise ValueError
        except ValueError:
            fail("%s:%d: unparsed line" % (table, number))
if die is None or not cells:
    fail(table + " has no die or no cells")
for kind, drivers, loads in nets:
    for cell in drivers + loads:
        if cell != "port" and cell not in cells:
            fail("%s: net refers to unknown cell %s" % (table, cell))

# Classes that the name or the kind gives
unit_of = {}
for cell, (kind, placed, name, box) in cells.items():
    head = name.split(".", 1)[0]
    if kind == "fill":
        unit_of[cell] = "fill"
    elif kind == "tap":
        unit_of[cell] = "tap and end cap"
    elif head in units:
        unit_of[cell] = head
    elif kind == "clock":
        unit_of[cell] = "clock tree"
named = set(unit_of)

# Registers without a unit name take the unit of the clock gate that clocks
# them, found by walking up through the clock-tree buffers
clock_source = {}
for kind, drivers, loads in nets:
    if kind == "clock" and len(drivers) == 1:
        for load in loads:
            clock_source.setdefault(load, drivers[0])
for cell, (kind, placed, name, box) in cells.items():
    if kind != "register" or cell in unit_of:
        continue
    source = clock_source.get(cell)
    for step in range(100):
        if source is None or source == "port" or unit_of.get(source) != "clock tree":
            break
        source = clock_source.get(source)
    if source is not None and unit_of.get(source) in units:
        unit_of[cell] = unit_of[source]
by_clock = set(unit_of) - named

# Remaining cells by connectivity
fanout = {cell: [] for cell in cells}
fanin = {cell: [] for cell in cells}
for kind, drivers, loads in nets:
    if kind != "net":
        continue
    for driver in drivers:
        if driver != "port":
            fanout[driver].extend(loads)
    for load in loads:
        if load != "port":
            fanin[load].extend(drivers)
unit_index = {unit: index for index, unit in enumerate(units)}


def cone_votes(targets, neighbours):
    # Share of each unit among the attributed cells that a cell's cone reaches,
    # as the average over its neighbours. The cone runs through open logic only
    # and each cell is computed once, depth first. A neighbour still on the
    # stack (a loop) gives no vote.
    votes = {}
    for start in targets:
        stack = [(start, False)]
        active = set()
        while stack:
            cell, expanded = stack.pop()
            if expanded:
                total = numpy.zeros(len(units))
                for neighbour in neighbours[cell]:
                    if unit_of.get(neighbour) in unit_index:
                        total[unit_index[unit_of[neighbour]]] += 1
                    elif neighbour in votes:
                        total += votes[neighbour]
                votes[cell] = total / max(len(neighbours[cell]), 1)
                active.discard(cell)
            elif cell not in votes and cell not in active:
                active.add(cell)
                stack.append((cell, True))
                for neighbour in neighbours[cell]:
                    if neighbour in open_logic and neighbour not in votes and neighbour not in active:
                        stack.append((neighbour, False))
    return {cell: votes[cell] for cell in targets}


# Registers by the logic that drives them, then logic by the registers that it
# drives, then the rest (mostly logic that drives output ports) by what drives it
by_fanout = set()
by_fanin = set()
for sweep in range(10):
    changed = False
    for target_kinds, neighbours, found in ((("register",), fanin, by_fanin), (("logic",), fanout, by_fanout),
                                            (("logic", "register"), fanin, by_fanin)):
        open_logic = {cell for cell, (kind, placed, name, box) in cells.items()
                      if kind == "logic" and cell not in unit_of}
        targets = [cell for cell, (kind, placed, name, box) in cells.items()
                   if kind in target_kinds and cell not in unit_of]
        for cell, total in cone_votes(targets, neighbours).items():
            if total.max() > 0:
                unit_of[cell] = units[int(total.argmax())]
                found.add(cell)
                changed = True
    if not changed:
        break
for cell in cells:
    unit_of.setdefault(cell, "unattributed")

# Area of each class
classes = units + ["clock tree", "unattributed", "tap and end cap", "fill"]
area = dict.fromkeys(classes, 0.0)
tally = {name: [0, 0, 0, 0, 0] for name in classes}
for cell, (kind, placed, name, box) in cells.items():
    if kind == "macro":
        continue
    area[unit_of[cell]] += (box[2] - box[0]) * (box[3] - box[1]) / dbu ** 2
    counts = tally[unit_of[cell]]
    counts[0] += 1
    for index, found in enumerate((named, by_clock, by_fanout, by_fanin), 1):
        counts[index] += cell in found
cell_area = sum(area.values()) - area["fill"]
share = {name: 100.0 * area[name] / cell_area for name in classes}
share["fill"] = 0.0
report = os.path.splitext(output)[0] + "_units.tsv"
with open(report, "w") as lines:
    lines.write("class\tcells\tarea_um2\tshare_pct\tby_name_or_kind\tby_clock\tby_fanout\tby_fanin\n")
    for name in classes:
        lines.write("%s\t%d\t%.2f\t%.2f\t%d\t%d\t%d\t%d\n" % ((name, tally[name][0], area[name], share[name])
                                                        + tuple(tally[name][1:])))

colour_of = dict(CLASS_COLOURS)
for index, unit in enumerate(units):
    colour_of[unit] = UNIT_COLOURS[index % len(UNIT_COLOURS)]

# Die, drawn at a finer grid and averaged down to smooth the cell rows
die_x0, die_y0, die_x1, die_y1 = die
scale = die_width * SUPERSAMPLE / (die_x1 - die_x0)
die_height = int((die_y1 - die_y0) * die_width / (die_x1 - die_x0))
fine = numpy.full((die_height * SUPERSAMPLE, die_width * SUPERSAMPLE, 3), 255, dtype=numpy.uint8)


def pixels(x0, y0, x1, y1):
    left = max(int((x0 - die_x0) * scale), 0)
    right = max(int((x1 - die_x0) * scale), left + 1)
    bottom = fine.shape[0] - max(int((y0 - die_y0) * scale), 0)
    top = min(fine.shape[0] - int((y1 - die_y0) * scale), bottom - 1)
    return max(top, 0), bottom, left, right


for layer in ("fill", "tap", "cell", "clock", "macro"):
    for cell, (kind, placed, name, box) in cells.items():
        if not placed:
            continue
        if layer == "cell" and kind not in ("logic", "register") or layer != "cell" and kind != layer:
            continue
        top, bottom, left, right = pixels(*box)
        if kind == "macro":
            if unit_of[cell] not in MACRO_KINDS:
                fail("macro %s is in no known macro kind" % name)
            fine[top:bottom, left:right] = MACRO_KINDS[unit_of[cell]][1]
        else:
            fine[top:bottom, left:right] = colour_of[unit_of[cell]]


def ring(box, margin, thickness=1):
    top, bottom, left, right = pixels(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    width = max(int(0.4 * dbu * scale), 2) * thickness
    fine[top:top + width, left:right] = 0
    fine[bottom - width:bottom, left:right] = 0
    fine[top:bottom, left:left + width] = 0
    fine[top:bottom, right - width:right] = 0


islands = {}
if os.environ.get("ISLANDS"):
    with open(os.environ["ISLANDS"]) as lines:
        header = None
        for line in lines:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            try:
                x, y, cx, cy = (float(row[key]) * dbu for key in ("x", "y", "cx", "cy"))
            except (KeyError, ValueError):
                fail("%s: unparsed line %r" % (os.environ["ISLANDS"], line))
            box = (int(x), int(y), int(2 * cx - x), int(2 * cy - y))
            top, bottom, left, right = pixels(*box)
            fine[top:bottom, left:right] = 0
            known = islands.get(row["island"], box)
            islands[row["island"]] = (min(known[0], box[0]), min(known[1], box[1]), max(known[2], box[2]), max(known[3], box[3]))
    if not islands:
        fail("the spare map %s lists no spares" % os.environ["ISLANDS"])
    for box in islands.values():
        ring(box, int(1.0 * dbu))

marked = []
if os.environ.get("MARK"):
    with open(os.environ["MARK"]) as lines:
        names = {line.strip() for line in lines if line.strip() and not line.startswith("#")}
    by_name = {name: cell for cell, (kind, placed, name, box) in cells.items()}
    missing = sorted(n for n in names if n not in by_name)
    if missing:
        fail("marked cells not in the table: %s" % ", ".join(missing[:10]))
    marked = [by_name[n] for n in sorted(names)]
    # Rings around marked cells stand out from the island rings by size and weight
    for cell in marked:
        box = cells[cell][3]
        top, bottom, left, right = pixels(*box)
        fine[top:bottom, left:right] = 0
        ring(box, int(float(os.environ.get("MARK_RING", "2.5")) * dbu), 2 if islands else 1)

for box in pins:
    grow = int(1.5 * dbu)
    top, bottom, left, right = pixels(box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)
    fine[top:bottom, left:right] = 0
die_image = fine.reshape(die_height, SUPERSAMPLE, die_width, SUPERSAMPLE, 3).mean(axis=(1, 3))

# Text from the KLayout stroke font, rasterized to coverage
font = klayout.db.TextGenerator.default_generator()


def text_mask(text, height):
    # The font cell is 0.8 um high at magnification 1, so at this magnification
    # one pixel is 100 database units and the raster grid stays on integers.
    region = font.text(text.upper(), 0.001, height / 8)
    box = region.bbox()
    coverage = region.rasterize(klayout.db.Point(box.left - 100, -height * 12), klayout.db.Vector(100, 100),
                                klayout.db.Vector(100, 100), box.width() // 100 + 3, height * 9 // 8 + 1)
    return numpy.clip(numpy.array(coverage) / 1e4, 0, 1)[::-1]


def paint(image, mask, top, left, colour):
    rows, columns = mask.shape
    rows = min(rows, image.shape[0] - top)
    columns = min(columns, image.shape[1] - left)
    mask = mask[:rows, :columns, None]
    window = image[top:top + rows, left:left + columns]
    window[:] = window * (1 - mask) + numpy.array(colour) * mask


# Macro labels along the long side, shortened to the last word where the whole name does not fit
for cell, (kind, placed, name, box) in cells.items():
    if kind != "macro" or not placed:
        continue
    top, bottom, left, right = (value // SUPERSAMPLE for value in pixels(*box))
    label = MACRO_KINDS[unit_of[cell]][0]
    upright = bottom - top > right - left
    length, thickness = (bottom - top, right - left) if upright else (right - left, bottom - top)
    mask = None
    for text in (label, label.split()[-1]):
        for height in range(min(18, thickness - 6), 8, -1):
            if 0.75 * height * len(text) <= length - 8:
                mask = text_mask(text, height)
                break
        if mask is not None:
            break
    if mask is None:
        continue
    if upright:
        mask = numpy.rot90(mask)
    paint(die_image, mask, top + (bottom - top - mask.shape[0]) // 2,
          left + (right - left - mask.shape[1]) // 2, (255, 255, 255))

def percent(name):
    return "%.1f %%" % share[name] if share[name] >= 0.05 or share[name] == 0 else "<0.1 %"


# Legend under the die, in three columns
entries = [(unit, colour_of[unit], percent(unit)) for unit in units if area[unit] > 0]
entries += [(name, colour_of[name], percent(name)) for name in ("clock tree", "unattributed", "tap and end cap")]
entries += [("fill", colour_of["fill"], "")]
entries += [(label, colour, "macro") for label, colour in MACRO_KINDS.values()]
if islands:
    entries += [("spare islands", (0, 0, 0), "%d" % len(islands))]
if marked:
    entries += [(os.environ.get("MARK_LABEL", "ECO cells, ringed"), (0, 0, 0), "%d" % len(marked))]
columns = 3
text_height = 16
row = 26
column_width = die_width // columns
rows = -(-len(entries) // columns)
legend = numpy.full((row * (rows + 1) + 20, die_width, 3), 255.0)
title = "share of standard-cell area, die %.1f x %.1f um" % ((die_x1 - die_x0) / dbu, (die_y1 - die_y0) / dbu)
paint(legend, text_mask(title, text_height), 14, 12, (0, 0, 0))
for index, (name, colour, value) in enumerate(entries):
    top = 10 + (index % rows + 1) * row + (row - text_height) // 2
    left = 12 + (index // rows) * column_width
    legend[top:top + text_height, left:left + 2 * text_height] = 0
    legend[top + 1:top + text_height - 1, left + 1:left + 2 * text_height - 1] = colour
    paint(legend, text_mask(name, text_height), top, left + 2 * text_height + 8, (0, 0, 0))
    if value:
        mask = text_mask(value, text_height)
        paint(legend, mask, top, left + column_width - 24 - mask.shape[1], (0, 0, 0))

die_image[0, :] = die_image[-1, :] = die_image[:, 0] = die_image[:, -1] = 0
image = numpy.concatenate([die_image, legend]).round().astype(numpy.uint8)
height, width = image.shape[:2]


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)


raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))
with open(output, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
