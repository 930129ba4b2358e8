#!/usr/bin/env bash
# closure_slack must stop on missing parasitics and on a leaf-loop group that matches no endpoint.
# the stub netlist holds u_dec.penalty_add but no penalty sum register, so the penalty sum pattern
# finds nothing there while the looser u_dec.penalty* takes the control flop.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/closure_slack
work=$(realpath -m "${1:-$root/build/closure_slack_selftest}")
script=$root/scripts/closure_slack.tcl
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# expect NAME MESSAGE [ABSENT]: the run must exit non-zero saying MESSAGE, and never ABSENT
expect() {
  local name=$1 message=$2 absent=${3:-}
  local log=$work/$name.log
  local good=1
  [ "$(cat "$work/$name.rc")" -ne 0 ] || good=0
  grep -q -- "$message" "$log" || good=0
  if [ -n "$absent" ] && grep -q -- "$absent" "$log"; then
    good=0
  fi
  if [ $good -eq 1 ]; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name, see $log"
    failed=$((failed + 1))
  fi
}

run() {
  local name=$1
  shift
  env "$@" openroad -no_splash -threads 1 -exit "$script" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
}

if ! STUB_ODB="$work/stub.odb" openroad -no_splash -threads 1 -exit "$here/leaf_stub.tcl" > "$work/stub.log" 2>&1 \
  || [ ! -f "$work/stub.odb" ]; then
  echo "FAIL  the stub database was not written, see $work/stub.log"
  exit 1
fi
# never read: both cases stop before the parasitics
: > "$work/stub.spef"

run missing_spef CHECK_ODB="$work/stub.odb" CHECK_SPEF="$work/absent.spef"
expect missing_spef "closure_slack: FAIL slow corner parasitics .* (CHECK_SPEF) are missing"

run penalty_unmatched CHECK_ODB="$work/stub.odb" CHECK_SPEF="$work/stub.spef"
expect penalty_unmatched "closure_slack: FAIL no endpoint matches penalty sum (u_dec.penalty\[\*/D)$"

groups='"candidate update" {u_dec.cand_metric*/D u_dec.metric*/D} "penalty sum" {u_dec.penalty*/D} "pruning compare" {u_dec.u_sort.beats_q*/D}'
run penalty_loose CHECK_ODB="$work/stub.odb" CHECK_SPEF="$work/stub.spef" CHECK_LEAF_GROUPS="$groups"
expect penalty_loose "closure_slack: FAIL .*holds no SRAM macro" "no endpoint matches"

echo "closure_slack selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
