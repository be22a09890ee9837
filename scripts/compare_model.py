#!/usr/bin/env python3
# Timing model against the timer

import argparse
import sys

from check_views import REFERENCE, ViewError, delay_at, clock_to_output, pins_of, read_liberty
from check_report import CheckReport

CHECKS = {'setup_rising': 'setup', 'hold_rising': 'hold'}


# Setup and hold of the input ports at ideal edges: {(pin, clock, check): ns}, the larger of rise and fall
def port_checks(library, path):
    templates = {group['arguments'][0]: group for group in library['groups'] if group['type'] == 'lu_table_template'}
    cell = next(group for group in library['groups'] if group['type'] == 'cell')
    checks = {}
    for pin, owner in pins_of(cell):
        name = pin['arguments'][0]
        for timing in (group for group in pin['groups'] if group['type'] == 'timing'):
            kind = CHECKS.get(timing['attributes'].get('timing_type'))
            if kind is None:
                continue
            clock = timing['attributes'].get('related_pin')
            values = [delay_at(table, templates, f'{path}: {name} {table["type"]}')
                      for table in timing['groups'] if table['type'] in ('rise_constraint', 'fall_constraint')]
            if not clock or not values:
                raise ViewError(f'{path}: pin {name} has a {kind} check without a clock or tables')
            if (name, clock, kind) in checks:
                raise ViewError(f'{path}: pin {name} has two {kind} checks against {clock}')
            checks[(name, clock, kind)] = max(values)
    return checks


# Timer figures: {(port, clock, kind): (ns, endpoint)}
def read_timer(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) not in (5, 6) or (len(fields) == 6 and fields[5] != 'memory'):
                raise ViewError(f'{path} line {number}: cannot read {line.strip()!r}')
            try:
                value = float(fields[3])
            except ValueError:
                raise ViewError(f'{path} line {number}: no number in {line.strip()!r}')
            figures[tuple(fields[:3])] = (value, fields[4], len(fields) == 6)
    if not figures:
        raise ViewError(f'{path}: no figures')
    return figures


def main():
    parser = argparse.ArgumentParser(description='Compare a corner\'s timing model with the timer on the final layout')
    parser.add_argument('views', help='folder with eru_CORNER.lib and timer_CORNER.txt')
    parser.add_argument('corner')
    parser.add_argument('--tolerance', type=float, required=True, help='largest setup or hold difference in ns')
    parser.add_argument('--relative', type=float, required=True,
                        help='largest clock-to-output difference as a share of the timer\'s figure')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()
    REFERENCE['constrained_pin_transition'] = 0.0

    check = CheckReport('model check')
    report = check.report
    fail = check.fail

    model_path = f'{arguments.views}/eru_{arguments.corner}.lib'
    timer_path = f'{arguments.views}/timer_{arguments.corner}.txt'
    report(f'model check: {model_path} against {timer_path}, tolerance {arguments.tolerance:.3f} ns on setup and'
           f' hold, {100 * arguments.relative:g}% on clock-to-output')
    try:
        library = read_liberty(model_path)
        model = {(pin, clock, side): value for (pin, clock, edge, side), value in
                 clock_to_output(library, model_path).items()}
        model.update(port_checks(library, model_path))
        timer = read_timer(timer_path)
    except (OSError, ViewError) as error:
        fail(str(error))
        model, timer = {}, {}

    # Ports that the block bounds instead of timing against a clock
    bounded = {(port, clock) for (port, clock, kind) in timer if kind.startswith('bound_')}
    compared = []
    for key in sorted(set(model) | set(timer)):
        port, clock, kind = key
        if kind.startswith('bound_'):
            continue
        if (port, clock) in bounded:
            report(f'bound {port} {kind} from {clock}: the model gives {model.get(key, float("nan")):.3f} ns against the'
                   f' clock, and the block holds the port\'s paths to its own bound (longest'
                   f' {timer[(port, clock, "bound_setup")][0]:.3f} ns), so the two are not compared')
            continue
        if key not in timer:
            fail(f'{port} {kind} from {clock} is in the model ({model[key]:.3f} ns) but not in the timer')
        elif key not in model:
            fail(f'{port} {kind} from {clock} is in the timer ({timer[key][0]:.3f} ns) but not in the model')
        else:
            compared.append((model[key] - timer[key][0], key))
    for kind in ('setup', 'hold', 'late', 'early'):
        differences = [(difference, key) for difference, key in compared if key[2] == kind]
        if not differences:
            fail(f'no {kind} arc was compared')
            continue
        worst = max(differences, key=lambda item: abs(item[0]))
        mean = sum(difference for difference, _ in differences) / len(differences)
        report(f'{kind:<6} {len(differences):>4} arcs, model minus timer mean {mean:+.4f} ns, largest {worst[0]:+.4f} ns'
               f' ({worst[1][0]} from {worst[1][1]}: model {model[worst[1]]:.4f}, timer {timer[worst[1]][0]:.4f})')
    def allowed(key):
        return arguments.relative * abs(timer[key][0]) if key[2] in ('late', 'early') else arguments.tolerance

    memories = [key for _, key in compared if timer[key][2]]
    report(f'{len(memories)} compared arcs start or end at a memory, whose timing is an estimate at this corner'
           + (f', such as {memories[0][0]} {memories[0][2]}' if memories else ''))

    outside = [(difference, key) for difference, key in compared if abs(difference) > allowed(key)]
    for difference, key in sorted(outside, key=lambda item: -abs(item[0]))[:20]:
        fail(f'{key[0]} {key[2]} from {key[1]}: model {model[key]:.4f} ns, timer {timer[key][0]:.4f} ns'
             f' ({difference:+.4f}, {allowed(key):.4f} allowed)')
    if outside:
        fail(f'{len(outside)} of {len(compared)} arcs differ from the timer by more than the tolerance')
    elif compared:
        report(f'PASS  all {len(compared)} arcs within the tolerance of the timer')

    # Late derate on the model's clock-to-output arcs that brings each up to the timer
    ratios = [timer[key][0] / model[key] for _, key in compared if key[2] == 'late' and model[key] > 0]
    if ratios:
        report(f'late clock-to-output: timer over model at most {max(ratios):.4f}')
    return check.finish(arguments.output)


if __name__ == '__main__':
    sys.exit(main())
