#!/usr/bin/env python3
# Clock stage budget

import argparse
import bisect
import math
import re
import sys

TITLE = 'clock budget'
PREFIX = 'sky130_fd_sc_hd__'

# Clock arc of each cell family: input pin, output pin, timing sense
ARCS = [
    (re.compile(r'sky130_fd_sc_hd__(?:clkinv|inv)_\d+$'), 'A', 'Y', 'negative_unate'),
    (re.compile(r'sky130_fd_sc_hd__(?:clkbuf|buf)_\d+$'), 'A', 'X', 'positive_unate'),
    (re.compile(r'sky130_fd_sc_hd__sdlclkp_4$'), 'CLK', 'GCLK', 'positive_unate'),
]
GATES = re.compile(r'sky130_fd_sc_hd__sdlclkp_\d+$')
DELAY_TYPES = ('combinational', 'rising_edge')
CORNER_DERATES = {'ss': 1.1235, 'tt': 1.05, 'ff': 1.05}
WIRE_CLASSES = ('trunk', 'leaf')
HEADER = ['Stage', 'Cell', 'Edge out', 'Load (pF)', 'Delay (ns)', 'Aged delay (ns)', 'Wire (ns)',
          'Slew out (ns)', 'Sum (ns)']

GROUP_START = re.compile(r'\s*(library|cell|lu_table_template)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
TOKEN = re.compile(r'"([^"]*)"|([^\s(){}:;,"]+)|([(){}:;,])')
LOAD = re.compile(r'([^:*\s]+):([^:*\s]+)(?:\*(\d+))?$')


class BudgetError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        sys.exit(f'{TITLE}: error: {message}')


def progress(text):
    print(f'{TITLE}: {text}', file=sys.stderr, flush=True)


def warn(text):
    progress(f'warning: {text}')


def short(cell):
    return cell[len(PREFIX):] if cell.startswith(PREFIX) else cell


# Parse one Liberty group into attributes, complex attributes and subgroups
def parse_group(text, origin):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(('string', match.group(1)))
        elif match.group(2) is not None:
            tokens.append(('word', match.group(2)))
        else:
            tokens.append(('mark', match.group(3)))
    position = 0

    def take(mark=None):
        nonlocal position
        if position >= len(tokens):
            raise BudgetError(f'{origin}: Liberty text ends early')
        kind, value = tokens[position]
        if mark is not None and (kind != 'mark' or value != mark):
            raise BudgetError(f'{origin}: expected "{mark}" in the Liberty text, found "{value}"')
        position += 1
        return kind, value

    def peek():
        return tokens[position][1] if position < len(tokens) and tokens[position][0] == 'mark' else None

    def statements():
        node = {'attributes': {}, 'complex': {}, 'groups': []}
        while position < len(tokens) and peek() != '}':
            kind, name = take()
            if kind != 'word':
                raise BudgetError(f'{origin}: unexpected "{name}" in the Liberty text')
            if peek() == ':':
                take(':')
                node['attributes'][name] = take()[1]
                if peek() == ';':
                    take(';')
                continue
            take('(')
            arguments = []
            while peek() != ')':
                kind, value = take()
                if kind != 'mark':
                    arguments.append(value)
                elif value != ',':
                    raise BudgetError(f'{origin}: unexpected "{value}" in the arguments of {name}')
            take(')')
            if peek() == '{':
                take('{')
                group = statements()
                take('}')
                group.update(kind=name, arguments=arguments)
                node['groups'].append(group)
            else:
                node['complex'].setdefault(name, []).append(arguments)
                if peek() == ';':
                    take(';')
        return node

    root = statements()
    if position != len(tokens) or len(root['groups']) != 1:
        raise BudgetError(f'{origin}: could not parse the Liberty group')
    return root['groups'][0]


# Read the templates and the named cells in one pass
def read_liberty(path, names):
    progress(f'reading {path}')
    library = None
    texts = {}
    templates = {}
    wanted = set(names)
    capture = None
    try:
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                if capture:
                    capture['lines'].append(line)
                    capture['depth'] += line.count('{') - line.count('}')
                    if capture['depth'] <= 0:
                        texts[(capture['kind'], capture['name'])] = (''.join(capture['lines']), capture['line'])
                        capture = None
                        if wanted <= {name for kind, name in texts if kind == 'cell'}:
                            break
                    continue
                if '(' not in line or '{' not in line:
                    continue
                match = GROUP_START.match(line)
                if not match:
                    continue
                kind, name = match.groups()
                if kind == 'library':
                    library = name
                elif kind == 'lu_table_template' or name in wanted:
                    depth = line.count('{') - line.count('}')
                    capture = {'kind': kind, 'name': name, 'lines': [line], 'depth': depth, 'line': line_number}
    except OSError as error:
        raise BudgetError(f'cannot read {path}: {error.strerror}')
    if capture:
        raise BudgetError(f'{path}: {capture["kind"]} {capture["name"]} at line {capture["line"]} is not closed')
    if library is None:
        raise BudgetError(f'{path}: no library group')

    # Parse what was captured
    cells = {}
    for (kind, name), (text, line_number) in texts.items():
        group = parse_group(text, f'{path}:{line_number}')
        if kind == 'cell':
            cells[name] = group
        else:
            templates[name] = group
    missing = sorted(wanted - set(cells))
    if missing:
        raise BudgetError(f'{path}: no cell {", ".join(missing)} in the Liberty')
    progress(f'read {len(cells)} cell{"s" * (len(cells) != 1)} and {len(templates)} table templates of {library} from {path}')
    return library, cells, templates


def pins_of(cell):
    return {group['arguments'][0]: group for group in cell['groups'] if group['kind'] == 'pin' and group['arguments']}


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise BudgetError(f'{what}: "{text}" is not a number')


def pin_capacitance(cells, cell, pin, where):
    pins = pins_of(cells[cell])
    if pin not in pins:
        raise BudgetError(f'{where}: {cell} has no pin {pin} in the Liberty')
    if pins[pin]['attributes'].get('direction') != 'input':
        raise BudgetError(f'{where}: {cell} pin {pin} is not an input')
    if 'capacitance' not in pins[pin]['attributes']:
        raise BudgetError(f'{where}: {cell} pin {pin} has no capacitance')
    return number(pins[pin]['attributes']['capacitance'], f'{where}: {cell} pin {pin} capacitance')


# Turn one NLDM table into its axes and values
def read_table(group, templates, what):
    template_name = group['arguments'][0] if group['arguments'] else None
    template = templates.get(template_name)
    if template is None:
        raise BudgetError(f'{what}: no table template "{template_name}"')
    variables = [template['attributes'].get(f'variable_{axis}') for axis in (1, 2)]
    if sorted(filter(None, variables)) != ['input_net_transition', 'total_output_net_capacitance']:
        raise BudgetError(f'{what}: template {template_name} has variables {variables}, not a slew by load table')
    axes = []
    for axis in ('index_1', 'index_2'):
        source = group['complex'].get(axis) or template['complex'].get(axis)
        if not source or len(source[0]) != 1:
            raise BudgetError(f'{what}: no {axis}')
        axes.append([number(value, f'{what} {axis}') for value in source[0][0].split(',')])
    rows = group['complex'].get('values')
    if not rows or len(rows[0]) != len(axes[0]):
        raise BudgetError(f'{what}: expected {len(axes[0])} rows of values')
    values = [[number(value, f'{what} values') for value in row.split(',')] for row in rows[0]]
    if any(len(row) != len(axes[1]) for row in values):
        raise BudgetError(f'{what}: expected {len(axes[1])} values in every row')
    for axis in axes:
        if len(axis) < 2 or any(later <= earlier for earlier, later in zip(axis, axis[1:])):
            raise BudgetError(f'{what}: an index is too short or not increasing')
    return {'slew_axis': variables.index('input_net_transition'), 'axes': axes, 'values': values}


def bracket(axis, point):
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


# Look up a table bilinearly; outside the table the end segments are extended
def look_up(table, slew, load, what):
    points = (slew, load) if table['slew_axis'] == 0 else (load, slew)
    (row, row_fraction), (column, column_fraction) = (bracket(axis, point) for axis, point in zip(table['axes'], points))
    names = ('input transition', 'load') if table['slew_axis'] == 0 else ('load', 'input transition')
    for axis, point, name in zip(table['axes'], points, names):
        if not axis[0] <= point <= axis[-1]:
            warn(f'{what}: {name} {point:.4f} is outside the table ({axis[0]:.4f} to {axis[-1]:.4f}), extrapolated linearly')
    values = table['values']
    near = values[row][column] + (values[row][column + 1] - values[row][column]) * column_fraction
    far = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * column_fraction
    return near + (far - near) * row_fraction


# Find the clock arc of a cell and its four tables
def clock_arc(cells, templates, cell):
    for pattern, input_pin, output_pin, sense in ARCS:
        if pattern.match(cell):
            break
    else:
        raise BudgetError(f'{cell} is not a clock inverter, buffer or the clock gate')
    pins = pins_of(cells[cell])
    for pin in (input_pin, output_pin):
        if pin not in pins:
            raise BudgetError(f'{cell} has no pin {pin} in the Liberty')
    arcs = [group for group in pins[output_pin]['groups']
            if group['kind'] == 'timing' and group['attributes'].get('related_pin') == input_pin
            and group['attributes'].get('timing_type', 'combinational') in DELAY_TYPES]
    if len(arcs) != 1:
        raise BudgetError(f'{cell}: expected one delay arc from {input_pin} to {output_pin}, found {len(arcs)}')
    arc = arcs[0]
    found = arc['attributes'].get('timing_sense')
    if found != sense:
        raise BudgetError(f'{cell}: arc {input_pin} to {output_pin} is {found}, expected {sense}')
    tables = {}
    for kind in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
        groups = [group for group in arc['groups'] if group['kind'] == kind]
        if len(groups) != 1:
            raise BudgetError(f'{cell}: arc {input_pin} to {output_pin} has {len(groups)} {kind} tables')
        tables[kind] = read_table(groups[0], templates, f'{cell} {kind}')
    limit = pins[output_pin]['attributes'].get('max_capacitance')
    return {'input': input_pin, 'inverting': sense == 'negative_unate', 'tables': tables,
            'max_capacitance': number(limit, f'{cell} max_capacitance') if limit else None}


# Read the stage list
def read_stages(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise BudgetError(f'cannot read {path}: {error.strerror}')
    branches = {}
    for line_number, line in enumerate(lines, 1):
        where = f'{path}:{line_number}'
        fields = line.split('#', 1)[0].split()
        if not fields:
            continue
        if len(fields) != 6:
            raise BudgetError(f'{where}: expected 6 columns (branch stage cell wire_class wire_um load), found {len(fields)}')
        branch, stage, cell, wire_class, length, load = fields
        if wire_class not in WIRE_CLASSES:
            raise BudgetError(f'{where}: wire class "{wire_class}" is not trunk or leaf')
        length = number(length, f'{where}: wire length')
        if length < 0:
            raise BudgetError(f'{where}: negative wire length')
        if load.startswith('pf='):
            loads = number(load[3:], f'{where}: load')
            if loads < 0:
                raise BudgetError(f'{where}: negative load')
        else:
            loads = []
            for item in load.split(','):
                match = LOAD.match(item)
                if not match or match.group(3) == '0':
                    raise BudgetError(f'{where}: load "{item}" is not cell:pin*count')
                loads.append((match.group(1), match.group(2), int(match.group(3) or 1)))
        branches.setdefault(branch, []).append(
            {'branch': branch, 'name': stage, 'cell': cell, 'wire_class': wire_class, 'length': length,
             'loads': loads, 'where': where})
    if not branches:
        raise BudgetError(f'{path}: no stages')
    count = sum(map(len, branches.values()))
    progress(f'{count} stage{"s" * (count != 1)} in {len(branches)} branch{"es" * (len(branches) != 1)} from {path}')
    return branches


# Walk a branch from the port, stage by stage
def walk(stages, cells, arcs, wires, derates, input_slew):
    edge = 'rise'
    slew = input_slew
    max_slew = input_slew
    inversions = 0
    total = 0.0
    rows = []
    faults = []
    previous = None
    for stage in stages:
        cell = stage['cell']
        arc = arcs[cell]
        what = f'{stage["branch"]} {stage["name"]} ({short(cell)})'

        # Check that the stage is one of the loads of the stage before
        if previous and isinstance(previous['loads'], list):
            if (cell, arc['input']) not in {(load[0], load[1]) for load in previous['loads']}:
                raise BudgetError(f'{stage["where"]}: {short(cell)}:{arc["input"]} is not a load of stage {previous["name"]}')
        if GATES.match(cell) and edge == 'fall':
            faults.append(f'branch {stage["branch"]}: the clock gate of stage {stage["name"]} sees a falling edge at CLK')

        # Load the cell with the wire and the pins
        wire_c, wire_r = wires[stage['wire_class']]
        wire_capacitance = wire_c * stage['length']
        wire_resistance = wire_r * stage['length']
        if isinstance(stage['loads'], list):
            pins = sum(pin_capacitance(cells, load_cell, load_pin, stage['where']) * count
                       for load_cell, load_pin, count in stage['loads'])
        else:
            pins = stage['loads']
        capacitance = wire_capacitance + pins
        if arc['max_capacitance'] is not None and capacitance > arc['max_capacitance']:
            warn(f'{what}: load {capacitance:.4f} pF is above the max_capacitance of {arc["max_capacitance"]:.4f} pF')

        # Look up the cell at the edge it drives
        if arc['inverting']:
            edge = 'fall' if edge == 'rise' else 'rise'
            inversions += 1
        delay = look_up(arc['tables'][f'cell_{edge}'], slew, capacitance, f'{what} cell_{edge}')
        output_slew = look_up(arc['tables'][f'{edge}_transition'], slew, capacitance, f'{what} {edge}_transition')

        # Add the wire to the far end
        # The far-end slew is only an estimate, sqrt(s_out^2 + (2.2 * R * (C_w/2 + C_pins))^2). The factor 2.2 is
        # the 10 to 90% time of one RC pole, so it runs pessimistic against the 20 to 80% slews of the Liberty.
        wire = wire_resistance * (wire_capacitance / 2 + pins)
        slew = math.sqrt(output_slew ** 2 + (2.2 * wire) ** 2)
        max_slew = max(max_slew, slew)
        aged = delay * derates['cell']
        total += aged + wire * derates['net']
        rows.append([stage['name'], short(cell), edge, f'{capacitance:.4f}', f'{delay:.3f}', f'{aged:.3f}',
                     f'{wire * derates["net"]:.3f}', f'{slew:.3f}', f'{total:.3f}'])
        previous = stage

    if edge == 'fall':
        faults.append(f'branch {stages[0]["branch"]}: the sinks of stage {stages[-1]["name"]} see a falling edge '
                      f'after {inversions} inversion{"s" * (inversions != 1)}')
    return {'rows': rows, 'total': total, 'edge': edge, 'max_slew': max_slew, 'faults': faults}


def list_table(title, rows):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', '']
    for row in [HEADER] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {value}' for value in row[1:])
    return '\n'.join(lines) + '\n'


def main():
    parser = Parser(description='Budget the delay of planned clock tree branches from a Liberty file.')
    parser.add_argument('--lib', required=True)
    parser.add_argument('--stages', required=True)
    parser.add_argument('--trunk-c', type=float, required=True, help='pF/um')
    parser.add_argument('--trunk-r', type=float, required=True, help='kohm/um')
    parser.add_argument('--leaf-c', type=float, required=True, help='pF/um')
    parser.add_argument('--leaf-r', type=float, required=True, help='kohm/um')
    parser.add_argument('--cell-derate', type=float, help='late cell derate (1.1235 at ss, 1.05 at tt and ff)')
    parser.add_argument('--net-derate', type=float, default=1.05)
    parser.add_argument('--input-slew', type=float, default=0.25, help='ns at the clock port')
    parser.add_argument('--corner-name')
    parser.add_argument('--rst')
    arguments = parser.parse_args()

    try:
        wires = {'trunk': (arguments.trunk_c, arguments.trunk_r), 'leaf': (arguments.leaf_c, arguments.leaf_r)}
        if min(value for pair in wires.values() for value in pair) < 0 or arguments.input_slew <= 0:
            raise BudgetError('wire values must not be negative and the input slew must be positive')
        branches = read_stages(arguments.stages)

        # Read the stage cells and the load cells
        driving = {stage['cell'] for stages in branches.values() for stage in stages}
        loaded = {load[0] for stages in branches.values() for stage in stages
                  if isinstance(stage['loads'], list) for load in stage['loads']}
        library, cells, templates = read_liberty(arguments.lib, sorted(driving | loaded))
        arcs = {cell: clock_arc(cells, templates, cell) for cell in sorted(driving)}

        # Pick the derates for the corner
        corner = re.search(r'__(ss|tt|ff)_', library)
        cell_derate = arguments.cell_derate
        if cell_derate is None:
            if not corner:
                raise BudgetError(f'no default cell derate for library {library}, give --cell-derate')
            cell_derate = CORNER_DERATES[corner.group(1)]
        derates = {'cell': cell_derate, 'net': arguments.net_derate}
        corner_name = arguments.corner_name or short(library)
        progress(f'{corner_name}: cell derate {cell_derate}, net derate {arguments.net_derate}, '
                 f'{arguments.input_slew} ns rising edge at the port')

        results = {name: walk(stages, cells, arcs, wires, derates, arguments.input_slew)
                   for name, stages in branches.items()}
    except BudgetError as error:
        sys.exit(f'{TITLE}: error: {error}')

    # Write the tables
    tables = '\n'.join(list_table(f'Branch {name}, {corner_name}, cell derate {derates["cell"]}, '
                                  f'net derate {derates["net"]}', result['rows'])
                       for name, result in results.items())
    if arguments.rst:
        try:
            with open(arguments.rst, 'w') as handle:
                handle.write(tables)
        except OSError as error:
            sys.exit(f'{TITLE}: error: cannot write {arguments.rst}: {error.strerror}')
        progress(f'wrote {arguments.rst}')
    else:
        print(tables)

    # Sum up the branches
    for name, result in results.items():
        print(f'BRANCH {name} total_ns {result["total"]:.3f} sink_edge {result["edge"]} '
              f'max_slew_ns {result["max_slew"]:.3f}')
    totals = [result['total'] for result in results.values()]
    print(f'BUDGET spread_ns {max(totals) - min(totals):.3f}', flush=True)

    faults = [fault for result in results.values() for fault in result['faults']]
    for fault in faults:
        print(f'{TITLE}: error: {fault}', file=sys.stderr)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
