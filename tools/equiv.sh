#!/usr/bin/env bash
# Equivalence of the synthesized netlist
set -euo pipefail

netlist=$1
stages=$2
rtl=${4:-rtl}
grade=$GRADE_DIR

# A netlist with stitched scan chains is compared in functional mode, without the scan outputs
scan=${EQUIV_SCAN:-0}
remove=()
constants=""
if [ "$scan" = 1 ]; then
  remove=(--remove-port scan_out)
  constants="constants: {scan_en: 0, test_mode: 0}"
fi

# Work in the real folder, since the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"

# Write the reference from the sources, packages first
sources=$(ls "$rtl"/*_pkg.sv; ls "$rtl"/*.sv | grep -v '_pkg\.sv$')
echo "equiv: writing the reference"
gatesyn ref --top eru --threads "$THREADS" \
  --lib "$grade/sky130_fd_sc_hd__ss_100C_1v60.lib" \
  --lib "$grade/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
  --lib "$grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
  --findings "$work/in/ref.found" "${remove[@]}" -o "$work/in/ref.v" $sources

# Copy the netlist and the stages beside it
if [ "$scan" = 1 ]; then
  # Turn the scan outputs into internal wires, since the sources drive them with constants
  python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = text[header_end:].replace("output [15:0] scan_out;", "wire [15:0] scan_out;", 1)
if "scan_out" in header or "wire [15:0] scan_out;" not in body:
    sys.exit("equiv: could not take scan_out off the netlist")
open(sys.argv[2], "w").write(header + body)
PY
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"
cp "$grade"/*.lib "$work/in/"

# Compare with both clocks from a reset of the specification's least length (8 fe_clk cycles).
# Crossings and pulses are left to the crossing and timing checks (control_rule off).
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'eru'
verilog_design2_top: 'eru'
liberty_files: ['in/sky130_fd_sc_hd__ss_100C_1v60.lib', 'in/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib', 'in/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib']
mode: replace
reset: {core_rst_n: 0, fe_rst_n: 0}
reset_cycles: 8
coarse_cells: true
clock: ['core_clk', 'fe_clk']
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
$constants
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equiv: checking $netlist against the sources"
cd "$work"
eqcheck --config job.yaml
