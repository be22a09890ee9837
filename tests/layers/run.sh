#!/bin/bash
# Cases of the routed signal layer check
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/layers
build=${BUILD_DIR:-$root/build/layer-check}
run=(env QT_QPA_PLATFORM=offscreen openroad -no_init -threads 1 -exit "$root/scripts/check_layers.tcl")

# Check the tool
command -v openroad > /dev/null || { echo "layer test: openroad is not on PATH"; exit 1; }
rm -rf "$build"
mkdir -p "$build"
cd "$root"

passed=0
failed=0

# Run the check on one case and compare its exit code and lines with the expected ones
check() {
  local name=$1 layout=$2 expected_status=$3
  shift 3
  local log=$build/$name.log status=0 miss=""
  echo "layer test: $name: running the check on $(basename "$layout")"
  env LAYER_DEF="$layout" "${run[@]}" > "$log" 2>&1 || status=$?
  if [ "$status" -ne "$expected_status" ]; then
    miss="exit $status, not $expected_status"
  fi
  for pattern in "$@"; do
    if ! grep -qE -- "$pattern" "$log"; then
      miss="${miss:+$miss; }no line '$pattern'"
    fi
  done
  if [ -n "$miss" ]; then
    echo "layer test: MISS $name: $miss"
    grep -E "^(PASS|FAIL|ERROR|routed|  )" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  else
    echo "layer test: ok   $name: $(grep -E '^(PASS|FAIL|ERROR)' "$log" | tail -1 | cut -c1-110)"
    passed=$((passed + 1))
  fi
}

# The trunk and the supply may use met5, and the root's input counts as trunk since it feeds a clock buffer
check good "$cases/good.def" 0 \
  "^routed nets: 4, clock trunk nets: 2, trunk nets with wire above met4: 1$" \
  "^PASS  signal nets with wire above met4: 0, 0.00 um of wire$"
check bad-wire "$cases/bad_wire.def" 1 \
  "^FAIL  signal nets with wire above met4: 1, 30.00 um of wire$" \
  "^  data +30.00 um, 2 shapes$"
check bad-via "$cases/bad_via.def" 1 \
  "^FAIL  signal nets with wire above met4: 1, 0.00 um of wire$" \
  "^  data +0.00 um, 1 shapes$"
check bad-leaf "$cases/bad_leaf.def" 1 \
  "^FAIL  signal nets with wire above met4: 1, 29.00 um of wire$" \
  "^  leaf +29.00 um, 2 shapes$"

# Cases that the check cannot judge must stop with an error
check unrouted "$cases/unrouted.def" 2 "^ERROR: no routed wire in "
SIGNAL_LAYERS=met1-met9 check missing-layer "$cases/good.def" 2 "^ERROR: no routing layer met9 in the technology"
check missing-file "$cases/absent.def" 2 "^ERROR: missing input .*absent.def"

echo "layer test: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
