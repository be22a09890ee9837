#!/bin/bash
# Four-state reset check of the RTL or a netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/xcheck}
netlist=${NETLIST:-}
[ -n "$netlist" ] && netlist=$(realpath -m "$netlist")
rtl_dir=${RTL_DIR:-$root/rtl}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref

fail() {
  echo "run.sh: $1"
  echo "FAIL"
  exit 1
}

# Check the tools and inputs
command -v python3 > /dev/null || fail "python3 is not on PATH"
[ -x "$root/tools/simulate.sh" ] || fail "missing tools/simulate.sh"
memories=(
  "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
)
cells=(
  "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
)
bench=("$root/tb/eru_ref_pkg.sv" "$root/tb/eru_stimulus_pkg.sv" "$root/tb/eru_bench_pkg.sv"
  "$root/tests/xcheck/eru_xcheck_tb.sv")

# List the design: the RTL, or the packages and the netlist, with the cell and memory models
mkdir -p "$build"
list=$build/files.f
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") ||
  fail "cannot read the file list of design.json"
: > "$list"
simulate=(--top eru_xcheck_tb --files "$list" --gates --define FUNCTIONAL --define UNIT_DELAY=)
if [ -z "$netlist" ]; then
  echo "run.sh: RTL from $rtl_dir"
  for file in $sources; do echo "$rtl_dir/$(basename "$file")" >> "$list"; done
else
  echo "run.sh: netlist $netlist"
  for file in $sources; do
    case "$file" in *_pkg.sv) echo "$rtl_dir/$(basename "$file")" >> "$list" ;; esac
  done
  echo "$netlist" >> "$list"
fi
printf '%s\n' "${cells[@]}" "${memories[@]}" "${bench[@]}" >> "$list"
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done < "$list"

# Run, keeping the memories' access lines out of the console
echo "run.sh: simulating, log in $build/sim.log"
status=0
"$root/tools/simulate.sh" "${simulate[@]}" > "$build/sim.log" 2>&1 || status=$?
grep "^eru_xcheck_tb" "$build/sim.log" || true

# Pass only on a clean exit with the summary and the verdict as the last bench line
verdict=$(grep -E "^(PASS|FAIL)$" "$build/sim.log" | tail -n 1 || true)
if [ $status -ne 0 ] || [ "$verdict" != "PASS" ] || ! grep -q "^eru_xcheck_tb: [0-9]* records, [1-9][0-9]* output checks" "$build/sim.log" ||
  ! grep -q "^eru_xcheck_tb: scan_out checked at [1-9][0-9]* core_clk edges" "$build/sim.log"; then
  [ $status -ne 0 ] && tail -n 5 "$build/sim.log"
  fail "the simulation did not pass (exit $status)"
fi
echo "PASS"
