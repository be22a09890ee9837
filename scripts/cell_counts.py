#!/usr/bin/env python3
# Cell counts by unit

import argparse
import re
import sys
from collections import defaultdict, deque


def read_liberty(paths):
    directions = {}
    areas = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\[]+)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                match = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return directions, areas


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');', text.index('module ')) + 2:]
    instances = []
    pattern = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(body):
        master, name = match.group(1), match.group(2)
        if master in ('input', 'output', 'wire', 'assign', 'inout', 'endmodule'):
            continue
        pins = {}
        for pin, nets in re.findall(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)(?=\s*[,)]|\s*$)', match.group(3), re.S):
            nets = nets.strip().strip('{}')
            pins[pin] = [net for net in re.findall(r'\\\S+|[^\s,]+', nets)]
        instances.append((master, name.lstrip('\\'), pins))
    return instances


def unit_of(name):
    parts = name.split('.')
    if len(parts) < 2:
        return None
    if parts[0] == 'u_scorer' and len(parts) > 2 and parts[1].startswith('u_lane['):
        return 'u_scorer.' + parts[1]
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description='Count the cells of a flat netlist by unit.')
    parser.add_argument('netlist')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--output')
    arguments = parser.parse_args()

    directions, areas = read_liberty(arguments.lib)
    instances = read_netlist(arguments.netlist)
    if not instances:
        sys.exit('cell_counts: no instances read from ' + arguments.netlist)

    # Map nets to drivers and instances to their input nets
    driver = {}
    inputs = {}
    for index, (master, name, pins) in enumerate(instances):
        if master not in directions:
            sys.exit(f'cell_counts: {master} is not in the libraries')
        inputs[index] = []
        for pin, nets in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f'cell_counts: {master} has no pin {pin}')
            for net in nets:
                if direction == 'output':
                    driver[net] = index
                else:
                    inputs[index].append(net)

    # Give each named cell its unit, then each unnamed cell the unit of the nearest cell it drives.
    # A gate shared by the cones of two units is counted once, in the unit that reaches it first.
    owner = {}
    queue = deque()
    for index, (master, name, pins) in enumerate(instances):
        unit = unit_of(name)
        if unit:
            owner[index] = unit
            queue.append(index)
    while queue:
        index = queue.popleft()
        for net in inputs[index]:
            source = driver.get(net)
            if source is not None and source not in owner:
                owner[source] = owner[index]
                queue.append(source)

    counts = defaultdict(int)
    area = defaultdict(float)
    registers = defaultdict(int)
    for index, (master, name, pins) in enumerate(instances):
        unit = owner.get(index, 'top level')
        counts[unit] += 1
        area[unit] += areas.get(master, 0.0)
        if re.search(r'__(s?df|dl|edf|sdlclkp|dlclkp)', master):
            registers[unit] += 1

    lines = [f'{"unit":24} {"cells":>8} {"sequential":>10} {"area um2":>11}']
    for unit in sorted(counts):
        lines.append(f'{unit:24} {counts[unit]:8d} {registers[unit]:10d} {area[unit]:11.0f}')
    lines.append(f'{"total":24} {sum(counts.values()):8d} {sum(registers.values()):10d} {sum(area.values()):11.0f}')
    report = '\n'.join(lines)
    print(report)
    if arguments.output:
        with open(arguments.output, 'w') as handle:
            handle.write(report + '\n')


if __name__ == '__main__':
    main()
