#!/usr/bin/env python3
# Hand-off constraints in the open timer

import argparse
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

SESSION = '''\
foreach lib {{{libraries}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design eru
puts "{reading}"
read_sdc {sdc}
set clocks [llength [all_clocks]]
set inputs 0
foreach port [all_inputs] {{ incr inputs }}
puts "{done}: $clocks clocks, $inputs inputs"
'''


def main():
    parser = argparse.ArgumentParser(description='Read each hand-off SDC on the final netlist in the open timer')
    parser.add_argument('netlist')
    parser.add_argument('--sdc', action='append', required=True, help='SDC=LIB,LIB,... (one per SDC)')
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []

    def report(text):
        print(text, flush=True)
        lines.append(text)

    def fail(text):
        report(f'FAIL  {text}')
        failures.append(text)

    for entry in arguments.sdc:
        sdc, _, libraries = entry.partition('=')
        libraries = [path for path in libraries.split(',') if path]
        missing = [path for path in [arguments.netlist, sdc] + libraries if not os.path.isfile(path)]
        if missing or not libraries:
            fail(f'{sdc}: missing {", ".join(missing) or "libraries"}')
            continue
        report(f'sdc check: reading {sdc} on {arguments.netlist}')
        with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as script:
            script.write(SESSION.format(libraries=' '.join(libraries), netlist=arguments.netlist, sdc=sdc,
                                         reading=READING, done=DONE))
        try:
            result = subprocess.run(['sta', '-no_init', '-no_splash', '-threads', '1', '-exit', script.name],
                                    capture_output=True, text=True, timeout=arguments.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f'{sdc}: the timer did not finish: {error}')
            continue
        finally:
            os.unlink(script.name)
        output = (result.stdout + result.stderr).splitlines()
        start = next((index for index, line in enumerate(output) if line == READING), len(output))
        physical = [line for line in output[:start] if PHYSICAL.search(line)]
        refused = [line for index, line in enumerate(output)
                   if REFUSED.search(line) and not (index < start and PHYSICAL.search(line))]
        finished = [line for line in output if line.startswith(DONE + ':')]
        if start == len(output):
            fail(f'{sdc}: the netlist did not link')
        if result.returncode != 0:
            fail(f'{sdc}: the timer exited with {result.returncode}')
        for line in refused[:10]:
            fail(f'{sdc}: {line.strip()}')
        if len(refused) > 10:
            fail(f'{sdc}: {len(refused) - 10} more such lines')
        if not finished:
            fail(f'{sdc}: the session did not reach its end')
        elif not refused and result.returncode == 0:
            report(f'PASS  {sdc}: {finished[0][len(DONE) + 2:]}, no warning'
                   f' ({len(physical)} fill and tap cell types linked as black boxes)')

    report('sdc check: ' + ('FAIL' if failures else 'PASS'))
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
