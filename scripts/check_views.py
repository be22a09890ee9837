#!/usr/bin/env python3
# Corner check of the hand-off views

import argparse
import bisect
import re
import sys

from check_report import CheckReport

# Corners from slow to fast, with the temperature and supply their Liberty must name
CORNERS = [
    ('ss_100C_1v60', 100.0, 1.60, 'max'),
    ('tt_025C_1v80', 25.0, 1.80, 'nom'),
    ('ff_n40C_1v95', -40.0, 1.95, 'min'),
]
CLOCK_TO_OUTPUT = ('rising_edge', 'falling_edge')

# Corners are compared at an ideal clock edge and the constraints' 20 fF output load
REFERENCE = {'input_net_transition': 0.0, 'related_pin_transition': 0.0, 'total_output_net_capacitance': 0.020}
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


class ViewError(Exception):
    pass


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f'{path}: cannot read text at character {position}')
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)[1:-1]
        elif match.group(2) is not None:
            yield match.group(2)
        elif match.group(3) is not None:
            yield match.group(3)


def parse_group(words, position, path):
    group = {'attributes': {}, 'complex': {}, 'groups': []}
    while position < len(words) and words[position] != '}':
        name = words[position]
        mark = words[position + 1] if position + 1 < len(words) else None
        position += 2
        if mark == ':':
            end = words.index(';', position)
            group['attributes'][name] = ' '.join(words[position:end])
            position = end + 1
        elif mark == '(':
            end = words.index(')', position)
            arguments = [''] if end > position else []
            for word in words[position:end]:
                if word == ',':
                    arguments.append('')
                else:
                    arguments[-1] += word
            position = end + 1
            if position < len(words) and words[position] == '{':
                child, position = parse_group(words, position + 1, path)
                child['type'] = name
                child['arguments'] = arguments
                group['groups'].append(child)
            else:
                group['complex'].setdefault(name, []).append(arguments)
                if position < len(words) and words[position] == ';':
                    position += 1
        else:
            raise ViewError(f'{path}: unexpected {mark!r} after {name!r}')
    return group, position + 1


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    try:
        top, _ = parse_group(list(tokens(text, path)), 0, path)
    except (ValueError, IndexError):
        raise ViewError(f'{path}: unbalanced Liberty text')
    libraries = [group for group in top['groups'] if group['type'] == 'library']
    if len(libraries) != 1:
        raise ViewError(f'{path}: {len(libraries)} library groups, expected 1')
    return libraries[0]


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise ViewError(f'no number for {what} ({text!r})')


def numbers(text, what):
    return [number(item.strip(), what) for item in text.split(',') if item.strip()]


def interpolate(axis, values, point):
    if len(axis) != len(values):
        raise ViewError(f'{len(values)} values on an axis of {len(axis)}')
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, bisect.bisect_right(axis, point) - 1))
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


# Delay of a table at the reference point, with linear extrapolation as the timer does
def delay_at(table, templates, what):
    rows = [numbers(row, what) for row in table['complex'].get('values', [[]])[0]]
    if not rows or not all(rows):
        raise ViewError(f'{what} has no values')
    name = table['arguments'][0] if table['arguments'] else 'scalar'
    if name == 'scalar':
        return rows[0][0]
    if name not in templates:
        raise ViewError(f'{what} names an unknown template {name}')
    axes = []
    for order in ('1', '2'):
        variable = templates[name]['attributes'].get('variable_' + order)
        if variable is None:
            break
        if variable not in REFERENCE:
            raise ViewError(f'{what} depends on {variable}, which the check does not fix')
        index = table['complex'].get('index_' + order) or templates[name]['complex'].get('index_' + order)
        if not index:
            raise ViewError(f'{what} has no index_{order}')
        axes.append((numbers(index[0][0], what), REFERENCE[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0] if len(rows) == 1 else [row[0] for row in rows], axes[0][1])
    (first, first_point), (second, second_point) = axes
    return interpolate(first, [interpolate(second, row, second_point) for row in rows], first_point)


def pins_of(group, bus=None):
    for child in group['groups']:
        if child['type'] == 'pin':
            yield child, bus or group
        elif child['type'] == 'bus':
            yield child, child
            yield from pins_of(child, child)


# Clock-to-output arcs of one model at the reference point: {(pin, clock, edge, side): ns}
# The model gives each arc twice, the early figures in the group with an sdf_cond. A late arc is taken at
# the slower of rise and fall, an early one at the faster.
def clock_to_output(library, path):
    templates = {group['arguments'][0]: group for group in library['groups'] if group['type'] == 'lu_table_template'}
    cells = [group for group in library['groups'] if group['type'] == 'cell']
    if [cell['arguments'] for cell in cells] != [['eru']]:
        raise ViewError(f'{path}: cells {[cell["arguments"] for cell in cells]}, expected exactly eru')
    arcs = {}
    for pin, owner in pins_of(cells[0]):
        direction = pin['attributes'].get('direction') or owner['attributes'].get('direction')
        if direction != 'output':
            continue
        name = pin['arguments'][0]
        for timing in (group for group in pin['groups'] if group['type'] == 'timing'):
            edge = timing['attributes'].get('timing_type', 'combinational')
            if edge not in CLOCK_TO_OUTPUT:
                continue
            clock = timing['attributes'].get('related_pin')
            if not clock:
                raise ViewError(f'{path}: pin {name} has a {edge} arc without a related pin')
            delays = [delay_at(table, templates, f'{path}: {name} {table["type"]}')
                      for table in timing['groups'] if table['type'] in ('cell_rise', 'cell_fall')]
            if not delays:
                raise ViewError(f'{path}: pin {name} has a {edge} arc without delay tables')
            side = 'early' if 'sdf_cond' in timing['attributes'] else 'late'
            if (name, clock, edge, side) in arcs:
                raise ViewError(f'{path}: pin {name} has two {side} {edge} arcs from {clock}')
            arcs[(name, clock, edge, side)] = max(delays) if side == 'late' else min(delays)
    if not arcs:
        raise ViewError(f'{path}: no clock-to-output arc')
    return arcs


# Total capacitance and net count of a SPEF
def read_spef(path):
    design = None
    unit = None
    nets = 0
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) != 3:
                    raise ViewError(f'{path}: cannot read {line.strip()!r}')
                total += number(fields[2], f'{path}: {fields[1]}')
                nets += 1
            elif line.startswith('*DESIGN '):
                design = line.split()[1].strip('"')
            elif line.startswith('*C_UNIT'):
                unit = ' '.join(line.split()[1:])
    if design != 'eru':
        raise ViewError(f'{path}: design {design!r}, expected eru')
    if unit is None or nets == 0:
        raise ViewError(f'{path}: no capacitance unit or no nets')
    return {'nets': nets, 'total': total, 'unit': unit}


def main():
    parser = argparse.ArgumentParser(description='Compare the timing views of the three corners')
    parser.add_argument('views', help='folder that holds eru_CORNER.lib and eru_CORNER.spef')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    check = CheckReport('views check')
    report = check.report
    fail = check.fail

    # Read each corner's model and parasitics
    models = {}
    parasitics = {}
    for corner, temperature, voltage, rules in CORNERS:
        path = f'{arguments.views}/eru_{corner}.lib'
        report(f'views: reading {path}')
        try:
            library = read_liberty(path)
            found = (number(library['attributes'].get('nom_temperature'), f'{path}: nom_temperature'),
                     number(library['attributes'].get('nom_voltage'), f'{path}: nom_voltage'))
            if abs(found[0] - temperature) > 0.01 or abs(found[1] - voltage) > 0.001:
                fail(f'{path} is for {found[0]:g} C and {found[1]:g} V, expected {temperature:g} C and {voltage:g} V')
            models[corner] = clock_to_output(library, path)
        except (OSError, ViewError) as error:
            fail(f'{path}: {error}')
        path = f'{arguments.views}/eru_{corner}.spef'
        report(f'views: reading {path}')
        try:
            parasitics[corner] = read_spef(path)
        except (OSError, ViewError) as error:
            fail(f'{path}: {error}')

    # Worst and least clock-to-output of each corner
    if len(models) == len(CORNERS):
        report('')
        report('clock-to-output at an ideal clock edge and 20 fF')
        report(f'{"corner":<14} {"arcs":>5} {"late worst ns":>14}  {"pin":<14} {"early least ns":>14}  pin')
        for corner, _, _, _ in CORNERS:
            arcs = models[corner]
            worst = max((key for key in arcs if key[3] == 'late'), key=arcs.get)
            least = min((key for key in arcs if key[3] == 'early'), key=arcs.get)
            report(f'{corner:<14} {len(arcs):>5} {arcs[worst]:>14.3f}  {worst[0]:<14} {arcs[least]:>14.3f}  {least[0]}')
        report('')

        # Same arcs at every corner, each shorter at the faster corner
        keys = set(models[CORNERS[0][0]])
        for corner, _, _, _ in CORNERS[1:]:
            if set(models[corner]) != keys:
                fail(f'{corner} has {len(set(models[corner]) ^ keys)} arcs that {CORNERS[0][0]} has not, or the reverse')
        for slower, faster in zip(CORNERS, CORNERS[1:]):
            misordered = []
            for key in sorted(keys & set(models[slower[0]]) & set(models[faster[0]])):
                if models[faster[0]][key] >= models[slower[0]][key]:
                    misordered.append(f'{key[3]} {key[0]} from {key[1]}, {models[faster[0]][key]:.3f} ns at'
                                      f' {faster[0]} against {models[slower[0]][key]:.3f} ns at {slower[0]}')
            if misordered:
                fail(f'{len(misordered)} of {len(keys)} clock-to-output arcs are not shorter at {faster[0]} than at'
                     f' {slower[0]}, such as the {misordered[0]}')
            else:
                report(f'PASS  all {len(keys)} clock-to-output arcs are shorter at {faster[0]} than at {slower[0]}')

    # Capacitance from the min, nom and max rules
    if len(parasitics) == len(CORNERS):
        for corner, _, _, rules in CORNERS:
            spef = parasitics[corner]
            report(f'{corner}: {spef["nets"]} nets, total capacitance {spef["total"]:.1f} ({spef["unit"]}), {rules} rules')
        counts = {spef['nets'] for spef in parasitics.values()}
        if len(counts) != 1:
            fail(f'the SPEF files hold different net counts {sorted(counts)}')
        for slower, faster in zip(CORNERS, CORNERS[1:]):
            if parasitics[faster[0]]['total'] >= parasitics[slower[0]]['total']:
                fail(f'total capacitance at {faster[0]} is not below that at {slower[0]}')
            else:
                report(f'PASS  total capacitance is lower at {faster[0]} than at {slower[0]}')

    return check.finish(arguments.output)


if __name__ == '__main__':
    sys.exit(main())
