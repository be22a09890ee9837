#!/bin/bash
# Idle power ratio
set -euo pipefail
cd "$(dirname "$0")/.."

results=${RESULTS_DIR:-build/eru}
layout=${TARGET_LAYOUT:-$results/final.def}
work=${POWER_WORK:-$results/targets/power}
limit_pct=${IDLE_RATIO_LIMIT_PCT:-15}
workload_from_ns=${POWER_WORKLOAD_FROM_NS:-0}
jobs=${THREADS:-2}
seed=${POWER_SEED:-1}

fail() {
  echo "idle ratio: ERROR: $*"
  exit 2
}

figure_of() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9][0-9.]*\)$/\1/p" "$2" | tail -n 1)
  [ -n "$value" ] || fail "no FIGURE $1 in $2"
  echo "$value"
}

# Check the tools and the inputs
for tool in openroad verilator yosys python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
grade=${GRADE_DIR:-build/grade}
typical_lib=$grade/sky130_fd_sc_hd__tt_025C_1v80.lib
memories=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
macros="sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8"
for file in "$layout" design.json "$typical_lib" scripts/power_window.sv scripts/clock_gate_models.v; do
  [ -f "$file" ] || fail "missing input $file"
done
echo "idle ratio: layout $layout, work folder $work, limit $limit_pct%"
mkdir -p "$work/models"

# Model the cells from their Liberty functions.
# The kit's own models build their flops from primitives, which the simulator evaluates in no fixed order
# within a time step, so a shift register can pass a bit through two stages on one edge.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $typical_lib; write_verilog -noattr $work/models/cells.v" \
  > "$work/models.log" 2>&1 || fail "the cell models were not written, see $work/models.log"

# Copy the memory models with their access messages turned off, since they print every read and write
for macro in $macros; do
  [ -f "$memories/$macro.v" ] || fail "missing memory model $memories/$macro.v"
  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$memories/$macro.v" > "$work/models/$macro.v"
  grep -q 'parameter VERBOSE = 0 ;' "$work/models/$macro.v" || fail "could not quiet $memories/$macro.v"
done
memory_models=()
for macro in $macros; do
  memory_models+=("$work/models/$macro.v")
done

# Read the sources and the bench from the design description
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
[ ${#sources[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || fail "no sources or bench files in design.json"
packages=()
for file in "${sources[@]}"; do
  case "$file" in *_pkg.sv) packages+=("$file") ;; esac
done
verilate=(verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$bench_top"
  --x-initial unique --x-assign unique -j "$jobs" --build-jobs "$jobs")

# Start every register at zero, because a register whose asynchronous reset is already low at time zero
# sees no reset edge in simulation and keeps a random start value. Reset itself is not judged here.
run_options=(+test=workload +verilator+seed+$seed +verilator+rand+reset+0)

# Run the workload on the sources for the bounds of the idle window
echo "idle ratio: building the bench on the sources"
"${verilate[@]}" -Mdir "$work/rtl" -o bench_rtl -v "$work/models/cells.v" scripts/clock_gate_models.v \
  "${memory_models[@]}" "${sources[@]}" "${bench[@]}" > "$work/rtl_build.log" 2>&1 ||
  fail "the source bench did not build, see $work/rtl_build.log"
echo "idle ratio: running the workload on the sources"
"$work/rtl/bench_rtl" "${run_options[@]}" > "$work/rtl.log" 2>&1 || fail "the source run failed, see $work/rtl.log"
grep -q '^BENCH PASS$' "$work/rtl.log" || fail "the source run did not pass, see $work/rtl.log"
idle_start_ns=$(figure_of idle_start_ns "$work/rtl.log")
idle_end_ns=$(figure_of idle_end_ns "$work/rtl.log")
[ "$idle_end_ns" -gt "$idle_start_ns" ] && [ "$idle_start_ns" -gt "$workload_from_ns" ] ||
  fail "windows out of order: workload from $workload_from_ns ns, idle $idle_start_ns to $idle_end_ns ns"
echo "idle ratio: workload window $workload_from_ns to $idle_start_ns ns, idle window $idle_start_ns to $idle_end_ns ns"

# Write the layout's netlist and build the bench on it with the activity window bound in
echo "idle ratio: writing the netlist of $layout"
TARGET_LAYOUT=$layout POWER_NETLIST=$work/netlist.v openroad -no_init -exit scripts/power_netlist.tcl \
  > "$work/netlist.log" 2>&1 || fail "the netlist was not written, see $work/netlist.log"
echo "idle ratio: building the bench on the netlist"
"${verilate[@]}" --trace-saif --trace-underscore -Mdir "$work/gates" -o bench_gates -v "$work/models/cells.v" \
  scripts/clock_gate_models.v "${memory_models[@]}" "$work/netlist.v" \
  "${packages[@]}" "${bench[@]}" scripts/power_window.sv > "$work/gates_build.log" 2>&1 ||
  fail "the netlist bench did not build, see $work/gates_build.log"

# Trace the two windows in two runs side by side
echo "idle ratio: running the workload on the netlist, two windows"
started=$(date +%s)
trap 'kill $(jobs -p) 2> /dev/null || true' EXIT
"$work/gates/bench_gates" "${run_options[@]}" +power_trace="$work/workload.saif" \
  +power_from_ns="$workload_from_ns" +power_to_ns="$idle_start_ns" > "$work/workload.log" 2>&1 &
workload_run=$!
"$work/gates/bench_gates" "${run_options[@]}" +power_trace="$work/idle.saif" \
  +power_from_ns="$idle_start_ns" > "$work/idle.log" 2>&1 &
idle_run=$!
wait $workload_run || fail "the workload window's run failed, see $work/workload.log"
wait $idle_run || fail "the idle window's run failed, see $work/idle.log"
echo "idle ratio: netlist runs took $(( $(date +%s) - started )) s"

# Check that the netlist ran the same workload as the sources
grep -q "^power_window: window closed at $idle_start_ns ns$" "$work/workload.log" ||
  fail "the workload window did not close at $idle_start_ns ns, see $work/workload.log"
if grep -q '^ERROR\|^BENCH FAIL' "$work/workload.log"; then
  fail "the bench failed on the netlist in the workload window, see $work/workload.log"
fi
grep -q '^BENCH PASS$' "$work/idle.log" || fail "the netlist run did not pass, see $work/idle.log"
[ "$(figure_of idle_start_ns "$work/idle.log")" = "$idle_start_ns" ] &&
  [ "$(figure_of idle_end_ns "$work/idle.log")" = "$idle_end_ns" ] ||
  fail "the netlist's idle window differs from the sources', see $work/idle.log"

for window in workload idle; do
  [ -s "$work/$window.saif" ] || fail "no activity in $work/$window.saif"
done

# Cut each trace to its window, since power divides the toggles by the trace's duration
python3 scripts/saif_window.py "$work/workload.saif" "$work/workload.window.saif" \
  --from-ns "$workload_from_ns" --to-ns "$idle_start_ns" --top "$bench_top" || fail "the workload trace does not fit its window"
python3 scripts/saif_window.py "$work/idle.saif" "$work/idle.window.saif" \
  --from-ns "$idle_start_ns" --to-ns "$idle_end_ns" --top "$bench_top" || fail "the idle trace does not fit its window"

# Measure the standard-cell power of each window
for window in workload idle; do
  echo "idle ratio: power of the $window window"
  TARGET_LAYOUT=$layout POWER_ACTIVITY=$work/$window.window.saif POWER_WINDOW=$window \
    POWER_REPORT=$work/$window.power.json openroad -no_init -exit scripts/idle_power.tcl \
    > "$work/$window.power.log" 2>&1 || fail "power of the $window window failed, see $work/$window.power.log"
  grep -E '^(parasitics|activity|FIGURE)' "$work/$window.power.log"
done
workload_mw=$(figure_of workload_cell_power_mw "$work/workload.power.log")
idle_mw=$(figure_of idle_cell_power_mw "$work/idle.power.log")

# Compare the two
ratio_pct=$(python3 -c "print(f'{100.0 * $idle_mw / $workload_mw:.2f}')")
echo "FIGURE workload_window_ns $(( idle_start_ns - workload_from_ns ))"
echo "FIGURE idle_window_ns $(( idle_end_ns - idle_start_ns ))"
echo "FIGURE idle_ratio_pct $ratio_pct"
if python3 -c "import sys; sys.exit(0 if $ratio_pct <= $limit_pct else 1)"; then
  echo "PASS  idle standard-cell power $idle_mw mW is $ratio_pct% of the workload's $workload_mw mW (at most $limit_pct%)"
  echo "idle ratio: passed"
else
  echo "FAIL  idle standard-cell power $idle_mw mW is $ratio_pct% of the workload's $workload_mw mW (at most $limit_pct%)"
  echo "idle ratio: FAILED"
  exit 1
fi
