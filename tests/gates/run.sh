#!/bin/bash
# Run every bench run of design.json on the RTL with the clock gate and staging write checks bound,
# then the clock gates in scan capture and shift
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/gates}

# Unit clock gates and staging macros that the checks must find
GATES=10
STAGING_MACROS=5

fail() {
  echo "run.sh: $1"
  echo "run.sh: FAIL"
  exit 1
}

# Check the tools and the kit models
command -v verilator > /dev/null || fail "verilator is not on PATH"
command -v python3 > /dev/null || fail "python3 is not on PATH"
source "$root/tests/kit_models.sh"
kit_models || fail "the kit's simulation models are missing"

# Read the sources, the bench and its runs from design.json
mapfile -t sources < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' \
  "$root/design.json") || fail "cannot read the file list of design.json"
mapfile -t bench < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"]))' \
  "$root/design.json") || fail "cannot read the bench files of design.json"
mapfile -t runs < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["plusargs"]))' \
  "$root/design.json") || fail "cannot read the bench runs of design.json"
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench runs"

echo "run.sh: building in $build"
mkdir -p "$build"
(cd "$root" && verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -Wno-TIMESCALEMOD -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module eru_tb -Mdir "$build/obj" -o eru_tb \
  "${models[@]}" "${sources[@]}" "${bench[@]}" tests/gates/eru_gate_checks.sv) \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; fail "build failed"; }

# Run each from the root, where the bench finds its vector files
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  echo "run.sh: $name"
  # Keep the kit memory model's access lines out of the log
  # shellcheck disable=SC2086
  set +e
  (cd "$root" && "$build/obj/eru_tb" +verilator+seed+1 $run +period_ns=9.62 2>&1) |
    grep -vE '^ +[0-9]+ (Reading|Writing) ' > "$log"
  status=${PIPESTATUS[0]}
  set -e
  grep -E "^(ERROR|eru_tb: [0-9]+ unit clock gates|eru_tb: clock gate)" "$log" | head -n 12 || true

  # Pass only on a clean run whose checks found every gate and staging macro
  gates=$(grep -E "^eru_tb: [0-9]+ unit clock gates checked at [0-9]+ edges" "$log" | awk '{print $2}' || true)
  macros=$(grep -cE "^eru_tb: [0-9]+ writes on port 0 of " "$log" || true)
  verdict=$(grep -v '^-' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "run.sh: $name failed (exit $status, last line: $verdict)"
    failed=1
  elif [ "$gates" != "$GATES" ] || [ "$macros" != "$STAGING_MACROS" ]; then
    echo "run.sh: $name bound ${gates:-no} clock gates and $macros staging macros, not $GATES and $STAGING_MACROS"
    failed=1
  fi
done

# Build the capture bench, which ties test_mode to 1 and binds its own gate checks
echo "run.sh: building the capture bench"
(cd "$root" && verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -Wno-TIMESCALEMOD -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module eru_capture_tb -Mdir "$build/capture_obj" -o eru_capture_tb \
  "${models[@]}" "${sources[@]}" tests/gates/eru_capture_tb.sv) \
  > "$build/capture_build.log" 2>&1 || { tail -n 30 "$build/capture_build.log"; fail "capture bench build failed"; }

# Run it, and pass only on a clean run that found every gate
echo "run.sh: capture"
log="$build/capture.log"
status=0
(cd "$root" && "$build/capture_obj/eru_capture_tb" +verilator+seed+1 +gates=$GATES) > "$build/capture_raw.log" 2>&1 ||
  status=$?
grep -vE '^ +[0-9]+ (Reading|Writing) ' "$build/capture_raw.log" > "$log" || true
grep -E "^(ERROR|eru_capture_tb: )" "$log" | grep -v ": pass$" | head -n 30 || true
gates=$(grep -E "^eru_capture_tb: [0-9]+ unit clock gates checked" "$log" | awk '{print $2}' || true)
verdict=$(grep -E "^(PASS|FAIL)$" "$log" | tail -n 1 || true)
if [ $status -ne 0 ] || [ "$verdict" != "PASS" ]; then
  echo "run.sh: capture failed (exit $status, verdict ${verdict:-missing})"
  failed=1
elif [ "$gates" != "$GATES" ]; then
  echo "run.sh: capture checked ${gates:-no} clock gates, not $GATES"
  failed=1
fi

[ $failed -eq 0 ] || fail "a run failed or checked less than the whole design"
echo "run.sh: PASS"
