#!/usr/bin/env bash
# the floorplan check must pass on the placed design and fail on a rotated
# macro, a broken scan chain and a routing layer above M7.
set -uo pipefail

build=${1:-build/pbch}
config=${2:-flow/config.mk}
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$build/results/asap7/pbch/base
source_odb=${CHECK_ODB:-$results/3_place.odb}
work=$build/selftest
mkdir -p "$work"
passed=0
failed=0

orfs() {
  local design_config=$1
  shift
  ${MAKE:-make} --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
    DESIGN_CONFIG="$(realpath "$design_config")" WORK_HOME="$(realpath "$build")" NUM_CORES="${NUM_CORES:-8}" "$@"
}

expect() {
  local want=$1 name=$2 log=$3 pattern=$4 status=$5
  if [ "$want" = pass ] && [ "$status" -eq 0 ] && grep -q "check_floorplan: .* 0 failed" "$log"; then
    echo "ok    $name"
    passed=$((passed + 1))
  elif [ "$want" = fail ] && [ "$status" -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "ok    $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $log)"
    failed=$((failed + 1))
  fi
}

if [ ! -f "$source_odb" ]; then
  echo "FAIL  $source_odb is missing: run make place first"
  exit 1
fi

orfs "$config" run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=selftest_good > "$work/good.log" 2>&1
expect pass "placed design passes" "$work/good.log" "" $?

SOURCE_ODB="$(realpath "$source_odb")" BROKEN_ODB="$(realpath "$work")/floorplan_rotated_macro.odb" \
  openroad -no_splash -exit "$root/tests/cases/floorplan_rotated_macro.tcl" > "$work/rotate.log" 2>&1
CHECK_ODB="$(realpath "$work")/floorplan_rotated_macro.odb" \
  orfs "$config" run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=selftest_rotated > "$work/rotated.log" 2>&1
expect fail "rotated macro fails" "$work/rotated.log" "FAIL  u_dec.u_llr_a.u_macro has its pins to the east" $?

SOURCE_ODB="$(realpath "$source_odb")" BROKEN_ODB="$(realpath "$work")/floorplan_broken_chain.odb" \
  openroad -no_splash -exit "$root/tests/cases/floorplan_broken_chain.tcl" > "$work/chain.log" 2>&1
CHECK_ODB="$(realpath "$work")/floorplan_broken_chain.odb" \
  orfs "$config" run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=selftest_chain > "$work/chain_check.log" 2>&1
expect fail "broken chain fails" "$work/chain_check.log" "FAIL  16 chains from scan_in to scan_out" $?

orfs "$root/tests/cases/floorplan_bad_layers.mk" run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" \
  RUN_LOG_NAME_STEM=selftest_layers > "$work/layers.log" 2>&1
expect fail "routing above M7 fails" "$work/layers.log" "FAIL  MAX_ROUTING_LAYER = M8" $?

echo "check-floorplan selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
