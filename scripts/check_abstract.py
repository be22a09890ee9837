#!/usr/bin/env python3
# Abstract against the final layout

import argparse
import fnmatch
import re
import sys

from check_report import CheckReport

# Side and layer of each signal port group; the first pattern that matches binds
PORT_RULES = [
    ('in_*', 'west', 'met3'),
    ('out_*', 'east', 'met3'),
    ('core_clk', 'south', None),
    ('fe_clk', 'south', None),
    ('core_rst_n', 'south', None),
    ('fe_rst_n', 'south', None),
    ('test_mode', 'south', None),
    ('scan_*', 'south', None),
]
SUPPLIES = {'VDD': 'POWER', 'VSS': 'GROUND'}
STRAP_LAYER = 'met5'
STRIPE = re.compile(STRAP_LAYER + r' (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)')
STACK = ['li1', 'met1', 'met2', 'met3', 'met4', 'met5']
ORIENTATIONS = {'N': (1, 0, 0, 1), 'S': (-1, 0, 0, -1), 'FN': (-1, 0, 0, 1), 'FS': (1, 0, 0, -1)}


class AbstractError(Exception):
    pass


def box(x1, y1, x2, y2):
    return (round(min(x1, x2), 3), round(min(y1, y2), 3), round(max(x1, x2), 3), round(max(y1, y2), 3))


# DEF: die and pins as {name: {'direction', 'use', 'shapes': [(layer, box)]}}
def read_def(path):
    die = None
    units = None
    tokens = []
    straps = {}
    with open(path) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(value) for value in re.findall(r'-?\d+', line)]
                die = numbers
            elif line.startswith('PINS ') or line.startswith('SPECIALNETS '):
                section = line.split()[0]
            elif line.startswith('END SPECIALNETS'):
                break
            elif line.startswith('END '):
                section = None
            elif section == 'PINS':
                tokens.extend(line.split())
            elif section == 'SPECIALNETS':
                match = re.match(r'\s*- (\S+)', line)
                if match:
                    net = match.group(1)
                stripe = STRIPE.search(line)
                if stripe:
                    straps.setdefault(net, []).append(stripe.groups())
    if units is None or die is None or len(die) != 4 or not tokens:
        raise AbstractError(f'{path}: no units, die area or pins')
    die = box(*(value / units for value in die))

    # Keep the straps that run from the west edge to the east edge, as y ranges
    spans = {}
    for net, stripes in straps.items():
        for width, x1, y1, x2, y2 in stripes:
            y = float(y1) / units
            if y2 not in ('*', y1):
                continue
            if round(min(float(x1), float(x2)) / units, 3) <= die[0] and round(max(float(x1), float(x2)) / units, 3) >= die[2]:
                half = float(width) / units / 2
                spans.setdefault(net, []).append((round(y - half, 3), round(y + half, 3)))
    pins = {}
    index = 0
    pin = None
    pending = []
    while index < len(tokens):
        token = tokens[index]
        if token == '-':
            pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
            pins[tokens[index + 1]] = pin
            pending = []
            index += 2
        elif token == '+' and tokens[index + 1] in ('DIRECTION', 'USE', 'NET'):
            key = tokens[index + 1].lower()
            if key != 'net':
                pin[key] = tokens[index + 2]
            index += 3
        elif token == '+' and tokens[index + 1] == 'PORT':
            pending = []
            index += 2
        elif token == '+' and tokens[index + 1] == 'LAYER':
            layer = tokens[index + 2]
            values = [float(value) / units for value in tokens[index + 3:index + 11] if value not in '()']
            if len(values) != 4:
                raise AbstractError(f'{path}: cannot read a shape of pin {list(pins)[-1]}')
            pending.append((layer, values))
            index += 11
        elif token == '+' and tokens[index + 1] in ('FIXED', 'PLACED', 'COVER'):
            x, y = float(tokens[index + 3]) / units, float(tokens[index + 4]) / units
            orientation = tokens[index + 6]
            if orientation not in ORIENTATIONS:
                raise AbstractError(f'{path}: pin orientation {orientation} is not read')
            a, b, c, d = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in pending:
                pin['shapes'].append((layer, box(x + a * x1 + b * y1, y + c * x1 + d * y1,
                                                 x + a * x2 + b * y2, y + c * x2 + d * y2)))
            pending = []
            index += 7
        elif token in ('+', ';'):
            index += 1 if token == ';' else 2
        else:
            index += 1
    return die, pins, spans


# LEF: size, pins as in read_def, and obstructions as {layer: [box]}
def read_lef(path, macro):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    found = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                found = words[1] == macro
                section = None
                continue
            if not found:
                continue
            if words[0] == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
                pins[words[1]] = pin
                section = 'pin'
            elif words[0] == 'OBS':
                section = 'obs'
            elif words[0] in ('DIRECTION', 'USE') and section == 'pin':
                pin[words[0].lower()] = words[1]
            elif words[0] == 'LAYER' and section in ('pin', 'obs'):
                layer = words[1]
            elif words[0] == 'RECT' and section in ('pin', 'obs'):
                values = [float(value) for value in words[1:] if value != 'MASK']
                shape = box(*values[-4:])
                if section == 'pin':
                    pin['shapes'].append((layer, shape))
                else:
                    obstructions.setdefault(layer, []).append(shape)
            elif words[0] == 'END' and len(words) == 2 and words[1] == macro:
                break
            elif words[0] == 'END' and len(words) == 1 and section == 'obs':
                section = None
    if size is None or not pins:
        raise AbstractError(f'{path}: no MACRO {macro} with a size and pins')
    return size, pins, obstructions


def side(shape, die):
    x1, y1, x2, y2 = shape
    touching = [name for name, hit in (('west', x1 <= die[0]), ('east', x2 >= die[2]),
                                       ('south', y1 <= die[1]), ('north', y2 >= die[3])) if hit]
    return touching[0] if len(touching) == 1 else 'inside' if not touching else 'corner'


# Area of a union of boxes, by a sweep over x
def union_area(boxes):
    xs = sorted({value for shape in boxes for value in (shape[0], shape[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((shape[1], shape[3]) for shape in boxes if shape[0] <= left and shape[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description='Check the abstract against the final layout')
    parser.add_argument('lef')
    parser.add_argument('layout_def')
    parser.add_argument('--macro', default='eru')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    check = CheckReport('abstract check')
    report = check.report
    fail = check.fail

    def finish():
        return check.finish(arguments.output)

    report(f'abstract check: {arguments.lef} against {arguments.layout_def}')
    try:
        die, layout_pins, straps = read_def(arguments.layout_def)
        size, lef_pins, obstructions = read_lef(arguments.lef, arguments.macro)
    except (OSError, ValueError, IndexError, AbstractError) as error:
        fail(str(error))
        return finish()

    # Outline
    if die[:2] != (0, 0) or abs(size[0] - die[2]) > 0.001 or abs(size[1] - die[3]) > 0.001:
        fail(f'abstract size {size[0]} x {size[1]} um, die {die}')
    else:
        report(f'PASS  size {size[0]} x {size[1]} um, as the die')

    # Same pins, directions, uses and shapes
    if set(lef_pins) != set(layout_pins):
        fail(f'pins only in the abstract: {sorted(set(lef_pins) - set(layout_pins))[:5]},'
             f' only in the layout: {sorted(set(layout_pins) - set(lef_pins))[:5]}')
    mismatched = []
    for name in sorted(set(lef_pins) & set(layout_pins)):
        lef_pin, layout_pin = lef_pins[name], layout_pins[name]
        for key in ('direction', 'use'):
            if lef_pin[key] != layout_pin[key]:
                mismatched.append(f'{name} {key} {lef_pin[key]} in the abstract, {layout_pin[key]} in the layout')
        if sorted(set(lef_pin['shapes'])) != sorted(set(layout_pin['shapes'])):
            mismatched.append(f'{name} has {len(lef_pin["shapes"])} shapes in the abstract and'
                              f' {len(layout_pin["shapes"])} in the layout, not the same')
    for text in mismatched[:10]:
        fail(text)
    if not mismatched:
        report(f'PASS  {len(lef_pins)} pins with the layout\'s direction, use and shapes')

    # Signal pins on their sides and layers
    sides = {}
    for name, pin in sorted(lef_pins.items()):
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        rule = next((rule for rule in PORT_RULES if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            fail(f'{name} has no side rule')
            continue
        for layer, shape in pin['shapes']:
            where = side(shape, die)
            if where != rule[1] or (rule[2] and layer != rule[2]):
                fail(f'{name} has a {layer} shape on the {where} side, expected the {rule[1]} side'
                     + (f' on {rule[2]}' if rule[2] else ''))
            sides.setdefault((rule[0], where, layer), 0)
            sides[(rule[0], where, layer)] += 1
    for (pattern, where, layer), count in sorted(sides.items()):
        report(f'      {pattern:<11} {count:>4} shapes, {where} side, {layer}')

    # Supply pins: a met5 shape at both ends of every strap that crosses the die
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None or pin['use'] != use:
            fail(f'no {use} pin {name}')
            continue
        spans = straps.get(name, [])
        if not spans:
            fail(f'the layout has no {STRAP_LAYER} strap of {name} from the west edge to the east edge')
            continue
        ends = {'west': set(), 'east': set()}
        others = {}
        for layer, shape in pin['shapes']:
            where = side(shape, die)
            if layer == STRAP_LAYER and where in ends:
                ends[where].add((shape[1], shape[3]))
            else:
                others[(layer, where)] = others.get((layer, where), 0) + 1
        missing = [(where, span) for where in ends for span in spans if span not in ends[where]]
        extra = [(where, span) for where in ends for span in ends[where] if span not in spans]
        if missing or extra:
            fail(f'{name}: {len(missing)} strap ends without a pin, {len(extra)} edge pins off the straps,'
                 f' such as {(missing + extra)[0]}')
        else:
            report(f'PASS  {name}: a pin at both ends of each of its {len(spans)} {STRAP_LAYER} straps'
                   f' ({2 * len(spans)} ends)' + ''.join(f', {count} {layer} shapes {where}'
                                                         for (layer, where), count in sorted(others.items())))

    # Obstructions over the whole die on every layer of the stack
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for layer in STACK:
        covered = union_area(obstructions.get(layer, []))
        if covered < die_area * 0.999999:
            fail(f'obstructions cover {100 * covered / die_area:.2f}% of the die on {layer}')
        else:
            report(f'PASS  {layer}: obstructions cover the die')
    report(f'      obstruction layers: {", ".join(sorted(obstructions))}')
    return finish()


if __name__ == '__main__':
    sys.exit(main())
