#!/usr/bin/env bash
# the late changes' timing stage must stop on routed constraints without the leaf loop bound, and on
# a bound that names a register outside the leaf loop. both cases stop before the database is read.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/eco_timing
work=$(realpath -m "${1:-$root/build/eco_timing_selftest}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
passed=0
failed=0

# expect NAME MESSAGE: the stage must exit non-zero saying MESSAGE and write no database
expect() {
  local name=$1 message=$2
  local results=$work/$name
  mkdir -p "$results"
  cp "$here/$name/6_1_fill.sdc" "$results/"
  env SCRIPTS_DIR="$flow_home/scripts" RESULTS_DIR="$results" REPORTS_DIR="$results" LOG_DIR="$results" \
    OBJECTS_DIR="$results" openroad -exit -no_splash -no_init -threads 1 "$root/scripts/eco_timing_run.tcl" \
    > "$work/$name.log" 2>&1
  local rc=$?
  if [ $rc -ne 0 ] && grep -q -- "$message" "$work/$name.log" && [ ! -e "$results/6_1_eco_timing.odb" ]; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name, see $work/$name.log"
    failed=$((failed + 1))
  fi
}

expect no_bound "FLW-0991.*0 leaf loop bounds found in 6_1_fill.sdc"
expect other_pin "FLW-0990.*names get_pins {u_ring.cfg\[1\]"

echo "eco_timing selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
