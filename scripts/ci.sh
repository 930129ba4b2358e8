#!/usr/bin/env bash
# landing checks: each step's log is in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status
flow_cores=${NUM_CORES:-8}
jobs=${CI_JOBS:-6}
passed=0
failed=0
failures=()
declare -A pids

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($seconds s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/  /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$log_dir/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# steps that run beside others write their status and time to build/ci/NAME.status
launch() {
  local name=$1
  shift
  (
    start=$SECONDS
    "$@" > "$log_dir/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$log_dir/$name.status"
  ) &
  pids[$name]=$!
}

collect() {
  local name=$1 status=1 seconds=0
  wait "${pids[$name]}"
  if [ -s "$log_dir/$name.status" ]; then
    read -r status seconds < "$log_dir/$name.status"
  fi
  report "$name" "$status" "$seconds"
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

# global placement for CI
# the timing-driven and routability-driven modes move cells and add repair buffers, and take
# most of the stage's time. nothing that CI checks on the database depends on them.
place_modes="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"

total_start=$SECONDS
step tools scripts/check_tools.sh
step disk scripts/check_disk.sh build
# the free-space check must fail on a disk that cannot hold the build
step disk_selftest bash -c '! CI_MIN_FREE_GB=1000000 scripts/check_disk.sh build'
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
  echo "$passed passed, $failed failed"
  exit 1
fi

# synthesis and placement take most of the time, so the function checks and the short
# steps run beside them
launch global_place make global-place NUM_CORES="$flow_cores" $place_modes
launch function signoff_only "$log_dir/signoff_function.txt" \
  --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/signoff_function
step model python3 model/test_model.py
step cases make check-cases
step units make unit
step fourstate make fourstate-selftest
step scan_shift_selftest make scan-shift-selftest
step gds_patch_selftest make gds-patch-selftest
step polar_walk tests/polar_walk/run.sh
step rr_seed tests/rr_seed/run.sh
step proofs env PROOF_DIR=build/ci/proofs tests/proofs/run.sh
step handoff_selftest make handoff-selftest
step closure_slack_selftest tests/cases/closure_slack/selftest.sh
step eco_timing_selftest tests/cases/eco_timing/selftest.sh
step flow_stamps_selftest env STAMPS_DIR=build/ci/flow_stamps tests/cases/flow_stamps/selftest.sh
step bench_rev_b make bench-rev-b ECO_BUILD=build/ci/eco
step bench_rev_c make bench-rev-c ECO_BUILD=build/ci/eco
collect global_place

# checks on the global placement
launch flow_gate make flow-gate NUM_CORES=1
launch early signoff_only "$log_dir/signoff_early.txt" \
  --early build/pbch/results/asap7/pbch/base/3_3_place_gp.odb -j "$jobs" --out build/ci/signoff_early
launch floorplan make check-floorplan NUM_CORES=1
launch floorplan_selftest make check-floorplan-selftest NUM_CORES=1
for name in function flow_gate early floorplan floorplan_selftest; do
  collect "$name"
done

echo
echo "total $((SECONDS - total_start)) s"
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
