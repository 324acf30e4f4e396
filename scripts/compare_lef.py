#!/usr/bin/env python3
"""Two abstract LEFs of the block, compared outside their obstructions."""
import re
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        self.statements = []
        self.position = 0
        with open(path) as file:
            lines = file.read().splitlines()
        words = []
        for number, line in enumerate(lines, 1):
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line.split('#', 1)[0]):
                if token == ';':
                    self.statements.append((number, words))
                    words = []
                else:
                    words.append(token)
            # Group openings and ENDs stand alone on their line, without a semicolon
            if words and self.group_line(words):
                self.statements.append((number, words))
                words = []
        if words:
            raise LefError(f'{path} ends inside a statement: {" ".join(words)}')

    @staticmethod
    def group_line(words):
        if words[0] in ('MACRO', 'PIN'):
            return len(words) == 2
        if words[0] in ('PORT', 'OBS', 'UNITS'):
            return len(words) == 1
        return words[0] == 'END' and len(words) <= 2

    def next(self):
        if self.position >= len(self.statements):
            raise LefError(f'{self.path} ends early')
        self.position += 1
        return self.statements[self.position - 1]

    def error(self, number, words, problem):
        return LefError(f'{self.path} line {number}: {problem}: {" ".join(words)}')


def numbers(reader, line, words, texts, count=None):
    if count is not None and len(texts) != count:
        raise reader.error(line, words, f'{count} numbers expected')
    values = []
    for text in texts:
        try:
            values.append(Decimal(text).normalize())
        except InvalidOperation:
            raise reader.error(line, words, f'{text} is not a number')
    return tuple(values)


def shape_key(shape):
    return (shape[0], shape[1], shape[2] or '', shape[3:])


def geometry(reader, line, words, layer):
    keyword, rest = words[0], words[1:]
    mask = None
    if rest[:1] == ['MASK'] and len(rest) > 1:
        mask, rest = rest[1], rest[2:]
    if keyword == 'VIA':
        if len(rest) != 3:
            raise reader.error(line, words, 'not a via')
        return ('VIA', rest[2], mask) + numbers(reader, line, words, rest[:2])
    if layer is None:
        raise reader.error(line, words, f'{keyword} before any LAYER')
    if keyword == 'RECT':
        return (layer, 'RECT', mask) + numbers(reader, line, words, rest, 4)
    if len(rest) < 6 or len(rest) % 2:
        raise reader.error(line, words, 'not a polygon')
    return (layer, 'POLYGON', mask) + numbers(reader, line, words, rest)


# Layers and shapes of a PORT or OBS group, up to its END
def read_shapes(reader, in_port):
    shapes = []
    port_class = None
    layer = None
    while True:
        line, words = reader.next()
        if words == ['END']:
            return port_class, tuple(sorted(shapes, key=shape_key))
        if words[0] == 'LAYER' and len(words) >= 2:
            layer = ' '.join(words[1:])
        elif words[0] == 'CLASS' and len(words) == 2 and in_port:
            port_class = words[1]
        elif words[0] in ('RECT', 'POLYGON', 'VIA'):
            shapes.append(geometry(reader, line, words, layer))
        else:
            raise reader.error(line, words, 'unexpected statement in a ' + ('PORT' if in_port else 'OBS'))


PIN_STATEMENTS = ('DIRECTION', 'USE', 'SHAPE', 'MUSTJOIN', 'TAPERRULE', 'NETEXPR', 'SUPPLYSENSITIVITY',
                  'GROUNDSENSITIVITY')


def read_pin(reader, name):
    pin = {'attributes': {}, 'ports': []}
    while True:
        line, words = reader.next()
        if words == ['END', name]:
            pin['ports'].sort(key=lambda port: (port[0] or '', [shape_key(shape) for shape in port[1]]))
            for values in pin['attributes'].values():
                values.sort()
            return pin
        if words == ['PORT']:
            pin['ports'].append(read_shapes(reader, True))
        elif words[0] in PIN_STATEMENTS or words[0].startswith('ANTENNA'):
            pin['attributes'].setdefault(words[0], []).append(' '.join(words[1:]))
        else:
            raise reader.error(line, words, f'unexpected statement in PIN {name}')


def read_macro(reader, name):
    macro = {'attributes': {}, 'pins': {}, 'obstructions': 0}
    attributes = macro['attributes']
    while True:
        line, words = reader.next()
        if words == ['END', name]:
            return macro
        if words[0] == 'PIN' and len(words) == 2:
            if words[1] in macro['pins']:
                raise reader.error(line, words, 'second PIN of this name')
            macro['pins'][words[1]] = read_pin(reader, words[1])
        elif words == ['OBS']:
            macro['obstructions'] += len(read_shapes(reader, False)[1])
        elif words[0] == 'SIZE' and len(words) == 4 and words[2] == 'BY':
            attributes['SIZE'] = numbers(reader, line, words, [words[1], words[3]])
        elif words[0] == 'ORIGIN':
            attributes['ORIGIN'] = numbers(reader, line, words, words[1:], 2)
        elif words[0] == 'FOREIGN' and 2 <= len(words) <= 5:
            attributes['FOREIGN'] = (words[1],) + numbers(reader, line, words, words[2:4]) + tuple(words[4:])
        elif words[0] in ('CLASS', 'SYMMETRY', 'SITE', 'SOURCE', 'EEQ', 'FIXEDMASK', 'PROPERTY'):
            attributes.setdefault(words[0], []).append(' '.join(words[1:]))
        else:
            raise reader.error(line, words, f'unexpected statement in MACRO {name}')


def read_lef(path):
    reader = Reader(path)
    header = {}
    macros = {}
    while True:
        line, words = reader.next()
        if words == ['END', 'LIBRARY']:
            break
        if words == ['UNITS']:
            line, words = reader.next()
            while words != ['END', 'UNITS']:
                header['UNITS ' + ' '.join(words[:-1])] = words[-1]
                line, words = reader.next()
        elif words[0] == 'MACRO' and len(words) == 2:
            if words[1] in macros:
                raise reader.error(line, words, 'second MACRO of this name')
            macros[words[1]] = read_macro(reader, words[1])
        elif words[0] in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'MANUFACTURINGGRID'):
            header[words[0]] = ' '.join(words[1:])
        else:
            raise reader.error(line, words, 'unexpected statement outside a MACRO')
    if reader.position != len(reader.statements):
        line, words = reader.statements[reader.position]
        raise reader.error(line, words, 'statement after END LIBRARY')
    if not macros:
        raise LefError(f'{path} holds no MACRO')
    return header, macros


def shown(value):
    if isinstance(value, tuple):
        return ' '.join(shown(item) for item in value if item is not None)
    if isinstance(value, Decimal):
        return format(value, 'f')
    if isinstance(value, list):
        return ', '.join(value)
    return str(value)


def compare_pin(name, first, second):
    differences = []
    for key in sorted(set(first['attributes']) | set(second['attributes'])):
        a = first['attributes'].get(key)
        b = second['attributes'].get(key)
        if a != b:
            differences.append(f'pin {name} {key} {shown(a)} in A, {shown(b)} in B')
    if first['ports'] != second['ports']:
        a_shapes = [shape for _, shapes in first['ports'] for shape in shapes]
        b_shapes = [shape for _, shapes in second['ports'] for shape in shapes]
        only_a = [shown(shape) for shape in a_shapes if shape not in b_shapes]
        only_b = [shown(shape) for shape in b_shapes if shape not in a_shapes]
        details = []
        if only_a:
            details.append('only in A ' + ', '.join(only_a))
        if only_b:
            details.append('only in B ' + ', '.join(only_b))
        if not details:
            details.append(f'{len(first["ports"])} PORTs in A, {len(second["ports"])} in B, or another port class')
        differences.append(f'pin {name} shapes differ: ' + '; '.join(details))
    return differences


def compare_macro(name, a, b):
    differences = []
    for key in sorted(set(a['attributes']) | set(b['attributes'])):
        if a['attributes'].get(key) != b['attributes'].get(key):
            differences.append(f'MACRO {name} {key} {shown(a["attributes"].get(key))} in A, '
                               f'{shown(b["attributes"].get(key))} in B')
    compared = 0
    for pin in sorted(set(a['pins']) | set(b['pins'])):
        if pin not in a['pins'] or pin not in b['pins']:
            differences.append(f'pin {pin} only in {"A" if pin in a["pins"] else "B"}')
            continue
        compared += 1
        differences += compare_pin(pin, a['pins'][pin], b['pins'][pin])
    print(f'MACRO {name}: {compared} pins compared ({len(a["pins"])} in A, {len(b["pins"])} in B), '
          f'OBS shapes {a["obstructions"]} in A and {b["obstructions"]} in B, not compared')
    return differences


def main():
    if len(sys.argv) != 3:
        print('usage: compare_lef.py A.lef B.lef')
        print('LEF FAIL')
        return 2
    print(f'A {sys.argv[1]}')
    print(f'B {sys.argv[2]}')
    try:
        (first_header, first), (second_header, second) = (read_lef(path) for path in sys.argv[1:])
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f'FAIL compare_lef: {error}')
        print('LEF FAIL')
        return 2

    differences = []
    for key in sorted(set(first_header) | set(second_header)):
        if first_header.get(key) != second_header.get(key):
            differences.append(f'{key} {first_header.get(key)} in A, {second_header.get(key)} in B')
    for name in sorted(set(first) | set(second)):
        if name in first and name in second:
            differences += compare_macro(name, first[name], second[name])
        else:
            differences.append(f'MACRO {name} only in {"A" if name in first else "B"}')

    for difference in differences:
        print(f'FAIL {difference}')
    if differences:
        print(f'LEF FAIL: {len(differences)} of the items outside the obstructions differ')
        return 1
    print('LEF PASS: the abstracts differ at most in their obstructions')
    return 0


if __name__ == '__main__':
    sys.exit(main())
