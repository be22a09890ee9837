#!/bin/bash
# Build and run the two-interaction latency bench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/latency}

# Check the tools and the kit models
command -v verilator > /dev/null || { echo "run.sh: verilator is not on PATH"; exit 1; }
source "$root/tests/kit_models.sh"
kit_models || exit 1

# Package first, then every other RTL file
sources=("$root/rtl/eru_pkg.sv")
for file in "$root"/rtl/*_pkg.sv "$root"/rtl/*.sv; do
  case " ${sources[*]} " in *" $file "*) ;; *) sources+=("$file") ;; esac
done

echo "run.sh: building in $build"
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module eru_latency_tb -Mdir "$build" -o eru_latency_tb \
  "${sources[@]}" "${models[@]}" \
  "$root/tb/eru_ref_pkg.sv" "$root/tb/eru_stimulus_pkg.sv" "$root/tb/eru_bench_pkg.sv" \
  "$root/tests/latency/eru_latency_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "run.sh: build failed"; exit 1; }

echo "run.sh: running"
status=0
"$build/eru_latency_tb" +seed=${SEED:-1} > "$build/run.log" 2>&1 || status=$?
grep -E "^(eru_latency_tb|FIGURE|ERROR|BENCH)" "$build/run.log" || true

# Pass only on a clean run that printed its figure
if [ $status -ne 0 ] || ! grep -q "^FIGURE two_interaction_latency_cycles [0-9]" "$build/run.log" ||
   [ "$(grep -v '^-' "$build/run.log" | tail -1)" != "BENCH PASS" ]; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: PASS"
