#!/bin/bash
# Scan shift check of the stitched netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scan}
layout=${SCAN_DEF:-$root/build/eru/place.def}
chains=${SCAN_CHAINS:-$root/build/eru/scan_chains.txt}
netlist=${SCAN_NETLIST:-}
[ -n "$netlist" ] && netlist=$(realpath -m "$netlist")
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref

fail() {
  echo "run.sh: $1"
  echo "FAIL"
  exit 1
}

# Check the tools and inputs
[ -x "$root/tools/simulate.sh" ] || fail "missing tools/simulate.sh"
[ -f "$chains" ] || fail "missing $chains"
models=(
  "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing $model"
done
mkdir -p "$build"

# Write the netlist from the layout, unless one is given or it is newer than the layout
if [ -z "$netlist" ]; then
  netlist=$build/eru_scan.v
  [ -f "$layout" ] || fail "missing $layout"
  if [ ! -s "$netlist" ] || [ "$layout" -nt "$netlist" ]; then
    command -v openroad > /dev/null || fail "openroad is not on PATH"
    echo "run.sh: writing the netlist of $layout"
    rm -f "$netlist"
    env LAYOUT_DEF="$layout" LAYOUT_NETLIST="$netlist" \
      TECH_LEF="$kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef" \
      CELL_LEF="$kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef" \
      MACRO_LEFS="$kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
      openroad -no_init -exit "$root/scripts/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 ||
      { tail -n 5 "$build/write_netlist.log"; fail "the netlist could not be written"; }
    [ -s "$netlist" ] || fail "no netlist in $netlist"
  fi
fi
[ -f "$netlist" ] || fail "missing $netlist"
echo "run.sh: netlist $netlist"

# Take the chain lengths, and refuse a list that is not 16 chains with chain 15 on fe_clk
plusargs=()
count=0
while read -r word index input output clock flops; do
  [ "$word" = "chain" ] || continue
  case "$index:$flops" in *[!0-9:]* | :* | *:) fail "unparsed chain line: $word $index $input $output $clock $flops" ;; esac
  [ "$input" = "scan_in[$index]" ] && [ "$output" = "scan_out[$index]" ] || fail "chain $index does not run from scan_in[$index] to scan_out[$index]"
  expected_clock=core_clk
  [ "$index" = 15 ] && expected_clock=fe_clk
  [ "$clock" = "$expected_clock" ] || fail "chain $index is on $clock, not $expected_clock"
  echo "run.sh: chain $index on $clock, $flops flops"
  plusargs+=(--plusarg "length_$index=$flops")
  count=$((count + 1))
done < "$chains"
[ $count -eq 16 ] || fail "$count chains in $chains, expected 16"

# Simulate with a unit clock-to-output delay on the flops, so that the zero-delay clock tree cannot race the shift
list=$build/files.f
printf '%s\n' "$netlist" "${models[@]}" "$root/tests/scan/eru_scan_tb.sv" > "$list"
echo "run.sh: simulating, log in $build/sim.log"
status=0
"$root/tools/simulate.sh" --top eru_scan_tb --files "$list" --gates --define FUNCTIONAL --define "UNIT_DELAY=#1" \
  "${plusargs[@]}" > "$build/sim.log" 2>&1 || status=$?
grep "^eru_scan_tb" "$build/sim.log" || true

# Pass only on a clean exit with every chain reported and the verdict last
verdict=$(grep -E "^(PASS|FAIL)$" "$build/sim.log" | tail -n 1 || true)
reported=$(grep -c "^eru_scan_tb: chain [0-9]* on .*: pass$" "$build/sim.log" || true)
if [ $status -ne 0 ] || [ "$verdict" != "PASS" ] || [ "$reported" -ne 16 ]; then
  [ $status -ne 0 ] && tail -n 5 "$build/sim.log"
  fail "the shift did not pass on every chain (exit $status, $reported chains passed)"
fi
echo "PASS"
