#!/usr/bin/env python3
# Hand-off constraints in the open timer

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

# Any warning or error fails, unmatched objects first among them. While the netlist links, only the
# physical cells that have no timing view (fill and tap cells) may be reported, as black boxes.
REFUSED = re.compile(r'warning|error|not found|unknown|invalid|cannot|can\'t', re.I)
PHYSICAL = re.compile(r'module sky130_fd_sc_hd__(?:fill|tapvpwrvgnd)_\d+ not found\. Creating black box')
READING = 'sdc check: reading'
DONE = 'sdc check: read'
SLACK = re.compile(r'^slack (\S+) (max|min) (\S+)$')

SESSION = '''\
foreach lib {{{libraries}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design eru
read_spef {spef}
{before}
puts "{reading}"
read_sdc {sdc}
{after}
puts "{done}: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
foreach port [all_inputs] {{
  foreach side {{max min}} {{
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {{
      puts "slack [get_full_name $port] $side [expr {{[$end slack] * 1e9}}]"
    }}
  }}
}}
foreach side {{max min}} {{
  foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {{
    puts "slack [get_full_name [$end pin]] $side [expr {{[$end slack] * 1e9}}]"
  }}
}}
'''


# Run one session; return its exit code, lines and the worst slack of each port and side
def session(libraries, netlist, spef, sdc, before='', after='', timeout=1800):
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as script:
        script.write(SESSION.format(libraries=' '.join(libraries), netlist=netlist, spef=spef, sdc=sdc,
                                    before=before, after=after, reading=READING, done=DONE))
    try:
        result = subprocess.run(['sta', '-no_init', '-no_splash', '-threads', '1', '-exit', script.name],
                                capture_output=True, text=True, timeout=timeout)
    finally:
        os.unlink(script.name)
    lines = (result.stdout + result.stderr).splitlines()
    slacks = {}
    for line in lines:
        match = SLACK.match(line)
        if match:
            key = (match.group(1), match.group(2))
            slacks[key] = min(slacks.get(key, float('inf')), float(match.group(3)))
    return result.returncode, lines, slacks


def check(entry, arguments):
    mode, reference, role, corner, libraries = entry
    sdc = f'{arguments.views}/eru_{mode}_{corner}.sdc'
    spef = f'{arguments.views}/eru_{corner}.spef'
    results = []
    missing = [path for path in [arguments.netlist, sdc, spef, reference] + libraries if not os.path.isfile(path)]
    if missing:
        return sdc, [('fail', f'missing {", ".join(missing)}')]
    try:
        code, lines, slacks = session(libraries, arguments.netlist, spef, sdc)
        propagated = 'set_propagated_clock [all_clocks]'
        base_code, _, base_slacks = session(libraries, arguments.netlist, spef, reference,
                                            before=f'set grade_role {role}\nset clock_tree_built 1', after=propagated)
    except (OSError, subprocess.TimeoutExpired) as error:
        return sdc, [('fail', f'the timer did not finish: {error}')]

    # Read cleanly
    start = next((index for index, line in enumerate(lines) if line == READING), len(lines))
    physical = [line for line in lines[:start] if PHYSICAL.search(line)]
    refused = [line for index, line in enumerate(lines)
               if REFUSED.search(line) and not (index < start and PHYSICAL.search(line))]
    finished = [line for line in lines if line.startswith(DONE + ':')]
    if code != 0 or base_code != 0:
        results.append(('fail', f'the timer exited with {code}, on the reference with {base_code}'))
    if start == len(lines):
        results.append(('fail', 'the netlist did not link'))
    for line in refused[:10]:
        results.append(('fail', line.strip()))
    if len(refused) > 10:
        results.append(('fail', f'{len(refused) - 10} more such lines'))
    if not finished:
        results.append(('fail', 'the session did not reach its end'))
    elif not refused:
        results.append(('pass', f'read with no warning: {finished[0][len(DONE) + 2:]}'
                                f' ({len(physical)} fill and tap cell types linked as black boxes)'))

    # Same port slacks as the committed constraints with the sign-off command's procedures
    if not slacks or set(slacks) != set(base_slacks):
        results.append(('fail', f'{len(slacks)} port slacks, {len(base_slacks)} with {reference}, not the same ports'))
    else:
        worst = max(slacks, key=lambda key: abs(slacks[key] - base_slacks[key]))
        difference = slacks[worst] - base_slacks[worst]
        text = (f'{len(slacks)} port slacks against {reference}, largest difference {difference:+.4f} ns'
                f' ({worst[0]} {worst[1]})')
        results.append(('pass' if abs(difference) <= arguments.tolerance else 'fail', text))
    return sdc, results


def main():
    parser = argparse.ArgumentParser(description='Read each hand-off SDC on the final netlist in the open timer')
    parser.add_argument('netlist')
    parser.add_argument('views', help='folder with eru_MODE_CORNER.sdc and eru_CORNER.spef')
    parser.add_argument('--mode', action='append', required=True, help='MODE=committed SDC')
    parser.add_argument('--corner', action='append', required=True, help='ROLE:CORNER=LIB,LIB,...')
    parser.add_argument('--tolerance', type=float, default=0.01, help='largest port slack difference in ns')
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    entries = []
    for corner in arguments.corner:
        names, _, libraries = corner.partition('=')
        role, _, name = names.partition(':')
        for mode in arguments.mode:
            mode_name, _, reference = mode.partition('=')
            entries.append((mode_name, reference, role, name, [path for path in libraries.split(',') if path]))

    lines = []
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for sdc, results in pool.map(lambda entry: check(entry, arguments), entries):
            for verdict, text in results:
                line = f'{"PASS" if verdict == "pass" else "FAIL"}  {sdc}: {text}'
                print(line, flush=True)
                lines.append(line)
                if verdict != 'pass':
                    failures.append(line)
    lines.append('sdc check: ' + ('FAIL' if failures else 'PASS'))
    print(lines[-1])
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
