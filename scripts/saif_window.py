#!/usr/bin/env python3
"""Activity trace cut to its window"""

import argparse
import re
import sys

TIMESCALE = re.compile(r"^\(TIMESCALE (\d+)(ps|ns)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
INSTANCE = re.compile(r"^ \(INSTANCE (\S+)$")
NET = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\)( \(TZ 0\) \(TX 0\) \(TB 0\) \(TC \d+\)\))$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("output")
    parser.add_argument("--from-ns", type=int, required=True)
    parser.add_argument("--to-ns", type=int, required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    # The simulator opens the trace at the window's start but counts its duration, and the low time of
    # every bit, from time zero. Set both to the window, so that toggle rates are per window time.
    # The bench prints its bounds in whole nanoseconds, so the trace's own end is taken within 1 ns.
    # Keep only the bench's own top instance. The simulator also writes each package as a top instance,
    # which the power tool's reader refuses.
    scale_ps = None
    window = None
    nets = 0
    kept = False
    skipping = False
    with open(arguments.trace) as source, open(arguments.output, "w") as target:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if match := INSTANCE.match(line):
                skipping = match.group(1) != arguments.top
                kept = kept or not skipping
            if skipping:
                if line == " )":
                    skipping = False
                continue
            if scale_ps is None and (match := TIMESCALE.match(line)):
                scale_ps = int(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
            elif window is None and (match := DURATION.match(line)):
                if scale_ps is None:
                    sys.exit(f"saif_window: DURATION before TIMESCALE in {arguments.trace}")
                end = int(match.group(1))
                if abs(end * scale_ps - arguments.to_ns * 1000) >= 1000:
                    sys.exit(f"saif_window: {arguments.trace} ends at {end * scale_ps} ps, not at {arguments.to_ns} ns")
                window = end - arguments.from_ns * 1000 // scale_ps
                line = f"(DURATION {window})"
            elif line.lstrip().startswith("(") and "(T0 " in line:
                match = NET.match(line)
                if window is None or not match:
                    sys.exit(f"saif_window: unparsed line {number} of {arguments.trace}: {line}")
                high = int(match.group(3))
                if high > window:
                    sys.exit(f"saif_window: line {number} is high for longer than the window: {line}")
                line = f"{match.group(1)}(T0 {window - high}) (T1 {high}){match.group(4)}"
                nets += 1
            target.write(line + "\n")
    if window is None or nets == 0 or not kept:
        sys.exit(f"saif_window: no DURATION, no nets or no instance {arguments.top} in {arguments.trace}")
    print(f"saif_window: {nets} nets of {arguments.trace} set to a window of {window * scale_ps} ps")


if __name__ == "__main__":
    main()
