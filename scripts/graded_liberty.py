#!/usr/bin/env python3
# Derated Liberty copy

import argparse
import os
import re
import sys

NUMBER = re.compile(r'[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?')
QUOTED = re.compile(r'"[^"]*"')
DELAY_TABLE = re.compile(r'^\s*cell_(?:rise|fall)\s*\(')
LIBRARY = re.compile(r'^(\s*library\s*\(\s*"?)([^")\s]+)("?\s*\).*)$', re.S)


def scale_quoted(match, factor):
    return NUMBER.sub(lambda number: f'{float(number.group(0)) * factor:.10g}', match.group(0))


# Scale the delay tables (cell_rise, cell_fall) and leave slews, checks and power as they are
def derate(lines, factor, library_name):
    depth = 0
    table_depth = None
    in_values = False
    renamed = 0
    tables = 0
    for line in lines:
        if depth == 0 and not renamed:
            match = LIBRARY.match(line)
            if match:
                line = match.group(1) + library_name + match.group(3)
                renamed = 1
        if table_depth is None and DELAY_TABLE.match(line):
            table_depth = depth
            tables += 1
        if table_depth is not None and (in_values or line.lstrip().startswith('values')):
            head, mark, tail = ('', '', line) if in_values else line.partition('values')
            line = head + mark + QUOTED.sub(lambda match: scale_quoted(match, factor), tail)
            in_values = ');' not in line
        depth += line.count('{') - line.count('}')
        if table_depth is not None and depth <= table_depth:
            table_depth = None
        yield line
    if not renamed:
        raise ValueError('no library group')
    if not tables:
        raise ValueError('no delay table')
    if depth != 0:
        raise ValueError('unbalanced braces')


def main():
    parser = argparse.ArgumentParser(description='Write a Liberty copy with its cell delays scaled')
    parser.add_argument('source')
    parser.add_argument('output')
    parser.add_argument('--factor', type=float, required=True)
    parser.add_argument('--library-name', required=True)
    arguments = parser.parse_args()
    if not 0.5 < arguments.factor < 2.0:
        print(f'graded liberty: factor {arguments.factor} is out of range', file=sys.stderr)
        return 1
    try:
        with open(arguments.source) as source:
            text = ''.join(derate(source.readlines(), arguments.factor, arguments.library_name))
    except (OSError, ValueError) as error:
        print(f'graded liberty: {arguments.source}: {error}', file=sys.stderr)
        return 1
    with open(arguments.output + '.part', 'w') as output:
        output.write(text)
    os.replace(arguments.output + '.part', arguments.output)
    print(f'graded liberty: {arguments.output}: delays of {arguments.source} times {arguments.factor:g}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
