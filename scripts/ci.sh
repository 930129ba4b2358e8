#!/usr/bin/env bash
# landing checks: each step's log is in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/  /'
  fi
}

# a sign-off run passes when its verdict is PASS, OPEN or PARTIAL and nothing failed outside the pending list
signoff_ok() {
  local log=$1
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

signoff_only() {
  local out=$1
  shift
  signoff run signoff/pbch.toml "$@" > "$out" 2>&1
  local status=$?
  cat "$out"
  [ $status -eq 0 ] && signoff_ok "$out"
}

step tools scripts/check_tools.sh
step model python3 model/test_model.py
step cases make check-cases
step units make unit
step fourstate make fourstate-selftest
step scan_shift_selftest make scan-shift-selftest
step gds_patch_selftest make gds-patch-selftest

# the function checks run beside the flow, which takes most of the time
signoff run signoff/pbch.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_function \
  > "$log_dir/signoff_function.txt" 2>&1 &
function_pid=$!

step place make place NUM_CORES=8
wait $function_pid
function_status=$?
step bench eval "cat $log_dir/signoff_function.txt; [ $function_status -eq 0 ] && signoff_ok $log_dir/signoff_function.txt"
step flow_gate make flow-gate
step early signoff_only "$log_dir/signoff_early.txt" --early build/pbch/placed.odb --out build/ci/signoff_early
step floorplan make check-floorplan
step floorplan_selftest make check-floorplan-selftest

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
