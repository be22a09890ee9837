#!/bin/bash
# Spacing cases of the trunk report
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/trunk
build=${BUILD_DIR:-$root/build/trunk-check}
report=${TRUNK_REPORT:-$root/scripts/trunk_report.tcl}
run=(env QT_QPA_PLATFORM=offscreen openroad -no_init -threads 1 -exit "$report")

# Check the tool and the graded library that the report reads
command -v openroad > /dev/null || { echo "trunk test: openroad is not on PATH"; exit 1; }
grade=${GRADE_DIR:-build/grade}
[ -f "$root/$grade/sky130_fd_sc_hd__tt_025C_1v80.lib" ] || [ -f "$grade/sky130_fd_sc_hd__tt_025C_1v80.lib" ] ||
  { echo "trunk test: no graded library in $grade (make grade)"; exit 1; }
rm -rf "$build"
mkdir -p "$build"
cd "$root"

passed=0
failed=0

# Run the report on one case and compare its exit code and lines with the expected ones
check() {
  local name=$1 layout=$2 sdc=$3 expected_status=$4
  shift 4
  local log=$build/$name.log status=0 miss=""
  echo "trunk test: $name: running the report on $(basename "$layout")"
  env TARGET_LAYOUT="$layout" TARGET_SDC="$sdc" TARGET_REPORTS="$build/$name" "${run[@]}" > "$log" 2>&1 || status=$?
  if [ "$status" -ne "$expected_status" ]; then
    miss="exit $status, not $expected_status"
  fi
  for pattern in "$@"; do
    if ! grep -qE -- "$pattern" "$log"; then
      miss="${miss:+$miss; }no line '$pattern'"
    fi
  done
  if [ -n "$miss" ]; then
    echo "trunk test: MISS $name: $miss"
    grep -E "^(PASS|FAIL|ERROR|FIGURE trunk_(spacing|outside|wire))" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  else
    echo "trunk test: ok   $name: $(grep -E '^(PASS|FAIL|ERROR)' "$log" | tail -1 | cut -c1-110)"
    passed=$((passed + 1))
  fi
}

sdc=$cases/clock.sdc
check good "$cases/good.def" "$sdc" 0 \
  "^PASS  trunk wire outside pin access on met4/met5 at double width and measured double spacing 100.00%, 0 boxes" \
  "^FIGURE trunk_spacing_boxes 0$" \
  "^FIGURE trunk_wire_um 392.6$" \
  "^  trunk +387.6 +387.6 +387.6  clock_trunk$"

# The old reading passes both bad cases, since the trunk's paths carry the rule. The data wire's 100 um run has
# 0.8 um end extensions and reaches 2.77 um along the trunk on each side at a 1.6 um gap, 107.1 um in all. The strap's
# 22 um reaches 0.52 um further at each end at a 0.3 um gap, 23.0 um.
check bad-wire "$cases/bad_wire.def" "$sdc" 1 \
  "^PASS  trunk wire outside pin access on met4/met5 at double width 100.00%" \
  "^FAIL  trunk wire outside pin access on met4/met5 at double width and measured double spacing [0-9.]+%, 1 boxes" \
  "^  spacing +met5 other net's wire +[0-9.]+ +1$" \
  "^FIGURE trunk_outside_access_double_pct 92.26$" \
  "^FIGURE trunk_spacing_um 107.1$"
check bad-supply "$cases/bad_supply.def" "$sdc" 1 \
  "^PASS  trunk wire outside pin access on met4/met5 at double width 100.00%" \
  "^FAIL  trunk wire outside pin access on met4/met5 at double width and measured double spacing [0-9.]+%, 1 boxes" \
  "^  spacing +met4 supply +[0-9.]+ +1$" \
  "^FIGURE trunk_outside_access_double_pct 92.26$" \
  "^FIGURE trunk_spacing_um 23.0$"

# A patch of the data wire reaches down to 1.6 um from the trunk: 1 um wide, 2.77 um further on each side
check bad-patch "$cases/bad_patch.def" "$sdc" 1 \
  "^FAIL  trunk wire outside pin access on met4/met5 at double width and measured double spacing [0-9.]+%, 1 boxes" \
  "^  spacing +met5 other net's wire +[0-9.]+ +1$" \
  "^FIGURE trunk_spacing_um 6.5$"

# Cases that the report cannot judge must stop with an error
TRUNK_LAYERS="met4 met9" check missing-layer "$cases/good.def" "$sdc" 2 "^ERROR: no layer met9 in the technology"
echo "create_clock -name data -period 10.0 [get_ports data]" > "$build/data_clock.sdc"
check empty-trunk "$cases/good.def" "$build/data_clock.sdc" 2 "^ERROR: no clock net drives a clock buffer"

echo "trunk test: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
