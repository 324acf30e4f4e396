"""Read-back of the hand-off GDS in KLayout"""
import os
import re
import sys

import klayout.db as db

failures = 0


def report(passed, name, detail):
    global failures
    if not passed:
        failures += 1
    print(f'{"PASS" if passed else "FAIL"} {name}: {detail}')


def finish():
    print('GDS PASS' if failures == 0 else 'GDS FAIL')
    sys.exit(1 if failures else 0)


def first_few(names):
    names = sorted(names)
    if not names:
        return ''
    shown = names[:5] + ([f'and {len(names) - 5} more'] if len(names) > 5 else [])
    return ': ' + ', '.join(shown)


settings = {}
for name in ('VIEWS', 'PORTS', 'TOP', 'DIE', 'FLOW_HOME', 'TECH_LEF', 'SIGNAL_LAYERS', 'MACROS'):
    settings[name] = os.environ.get(name, '')
    if not settings[name]:
        report(False, 'setup', f'{name} is not set')
        finish()
top_name = settings['TOP']
die_width, die_height = (float(value) for value in settings['DIE'].split())
gds = f'{settings["VIEWS"]}/{top_name}.gds'

# Layer numbers from the kit's KLayout technology
technology = f'{settings["FLOW_HOME"]}/platforms/asap7/KLayout/asap7.lyt'
try:
    text = open(technology).read()
except OSError as error:
    report(False, 'setup', f'no KLayout technology: {error}')
    finish()
layers = {}
for name, number, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", text):
    layers[name] = (int(number), int(datatype))
metals = sorted({name for name in layers if re.fullmatch(r'M\d+', name)}, key=lambda name: int(name[1:]))
if not metals or any(f'{metal}.LABEL' not in layers or f'{metal}.PIN' not in layers for metal in metals):
    report(False, 'setup', f'{technology} maps no metal, label and pin layers')
    finish()
low, high = (int(name[1:]) for name in settings['SIGNAL_LAYERS'].split('-'))

# Routing direction of each metal, from the technology LEF
directions = dict(re.findall(r'^LAYER (M\d+)\s*\n(?:(?!END).*\n)*?\s*DIRECTION (HORIZONTAL|VERTICAL)',
                             open(settings['TECH_LEF']).read(), re.M))
if any(f'M{level}' not in directions for level in range(low, high + 1)):
    report(False, 'setup', f'{settings["TECH_LEF"]} gives no direction for some of M{low} to M{high}')
    finish()

ports = {}
with open(settings['PORTS']) as file:
    next(file)
    for line in file:
        name, _, _, _, side, _ = line.rstrip('\n').split('\t')
        ports[name] = side

# Read
layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    report(False, 'gds read', f'{gds}: {error}')
    finish()
tops = [cell.name for cell in layout.top_cells()]
report(tops == [top_name], 'gds read', f'{gds}, top cells {tops}')
if top_name not in tops:
    finish()
top = layout.cell(top_name)

box = top.dbbox()
report(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.width() - die_width) < 1e-3
       and abs(box.height() - die_height) < 1e-3, 'gds outline',
       f'{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), '
       f'die {die_width:.3f} x {die_height:.3f} um')

# Port labels: one on a pin shape for each RTL port bit, at its edge
labels = {}
supplies = {}
off_pin = []
for metal in metals:
    label_layer = layout.find_layer(*layers[f'{metal}.LABEL'])
    pin_layer = layout.find_layer(*layers[f'{metal}.PIN'])
    if label_layer is None:
        continue
    pins = db.Region(top.begin_shapes_rec(pin_layer)) if pin_layer is not None else db.Region()
    for shape in top.shapes(label_layer).each():
        if not shape.is_text():
            continue
        name = shape.text_string
        point = shape.text_pos
        if name in ('VDD', 'VSS'):
            supplies.setdefault(name, set()).add(metal)
            continue
        labels.setdefault(name, []).append((metal, point.x * layout.dbu, point.y * layout.dbu))
        probe = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
        if (pins & probe).is_empty():
            off_pin.append(name)

missing = set(ports) - set(labels)
extra = set(labels) - set(ports)
report(not missing and not extra, 'gds ports',
       f'{len(labels)} port labels, {len(ports)} RTL port bits, {len(missing)} missing{first_few(missing)}, '
       f'{len(extra)} not in the RTL{first_few(extra)}')
report(not off_pin, 'gds pins', f'{len(off_pin)} labels on no pin shape{first_few(off_pin)}')

edge = 0.2
wrong_side = []
wrong_layer = []
for name, places in labels.items():
    if name not in ports:
        continue
    for metal, x, y in places:
        sides = [side for side, near in (('west', x < edge), ('east', x > die_width - edge),
                                         ('south', y < edge), ('north', y > die_height - edge)) if near]
        if sides != [ports[name]]:
            wrong_side.append(f'{name} on {"/".join(sides) or "no edge"}, expected {ports[name]}')
        across = 'HORIZONTAL' if ports[name] in ('west', 'east') else 'VERTICAL'
        if not low <= int(metal[1:]) <= high or directions[metal] != across:
            wrong_layer.append(f'{name} on {metal}')
report(not wrong_side, 'gds sides', f'{len(wrong_side)} labels off their side{first_few(wrong_side)}')
report(not wrong_layer, 'gds layers',
       f'{len(wrong_layer)} labels off the signal layers {settings["SIGNAL_LAYERS"]} across their edge{first_few(wrong_layer)}')

for name in ('VDD', 'VSS'):
    found = sorted(supplies.get(name, set()), key=lambda metal: int(metal[1:]))
    report(bool(found) and all(int(metal[1:]) > high for metal in found), 'gds supplies',
           f'{name} labelled on {", ".join(found) or "no layer"}, expected above M{high}')

# Cell layouts: only the SRAM abstracts may be empty
macros = set(settings['MACROS'].split())
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
stack = list(used)
while stack:
    cell = layout.cell(stack.pop())
    for instance in cell.each_inst():
        if instance.cell.name not in used:
            used.add(instance.cell.name)
            stack.append(instance.cell.name)
empty = {name for name in used if layout.cell(name).is_empty()}
report(not (empty - macros), 'gds cells',
       f'{len(used)} cells, {len(empty - macros)} empty besides the SRAM abstracts{first_few(empty - macros)}; '
       f'SRAMs without layout: {", ".join(sorted(empty & macros)) or "none"}')

finish()
