"""Memory LEF with antenna gate area"""

import os
import re
import sys

settings = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")).read()
match = re.search(r"^setting SRAM_GATE_AREA (\S+)$", settings, re.MULTILINE)
if not match:
    sys.exit("sram_lef: no SRAM_GATE_AREA in flow/settings.tcl")
gate_area = float(match.group(1))

pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
results = os.environ.get("RESULTS_DIR", "build/eru")
os.makedirs(os.path.join(results, "lef"), exist_ok=True)

# Give every input pin of each memory the gate area that routing assumed,
# since the kit's LEF has none and the antenna check would pass over these pins
for name in sys.argv[1:]:
    source = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "lef", name + ".lef")
    if not os.path.exists(source):
        sys.exit("sram_lef: missing input " + source)
    lines = []
    added = 0
    for line in open(source):
        lines.append(line)
        if re.match(r"^\s*DIRECTION INPUT ;\s*$", line):
            indent = line[:len(line) - len(line.lstrip())]
            lines.append("%sANTENNAGATEAREA %.4f ;\n" % (indent, gate_area))
            added += 1
    if added == 0:
        sys.exit("sram_lef: no input pin in " + source)
    target = os.path.join(results, "lef", name + ".lef")
    with open(target, "w") as output:
        output.writelines(lines)
    print("wrote %s with a gate area of %.4f um2 on %d input pins" % (target, gate_area, added))
