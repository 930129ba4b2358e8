#!/usr/bin/env bash
# the four-state reset check must pass on rtl/ and fail on copies in which
# one control flop has lost its reset, or in which a source is missing
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/fourstate_selftest}
check="python3 $root/scripts/fourstate_sim.py"
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect() {
  local want=$1 name=$2 log=$3 status=$4
  shift 4
  local good=1
  if [ "$want" = pass ]; then
    [ "$status" -eq 0 ] && grep -q "^four-state reset: PASSED" "$log" || good=0
  else
    [ "$status" -eq 1 ] || good=0
    for pattern in "$@"; do
      grep -Eq -- "$pattern" "$log" || good=0
    done
  fi
  if [ $good -eq 1 ]; then
    echo "ok    $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (status $status, see $log)"
    failed=$((failed + 1))
  fi
}

# copy of rtl/ without the first line that reads exactly $3
mutant() {
  local name=$1 file=$2 line=$3
  mkdir -p "$work/$name"
  cp "$root"/rtl/*.sv "$work/$name/"
  awk -v line="$line" '!done && $0 == line { done = 1; next } { print } END { exit !done }' \
    "$root/rtl/$file" > "$work/$name/$file"
}

$check --build "$work/clean" > "$work/clean.log" 2>&1
expect pass "rtl/ passes" "$work/clean.log" $?

if mutant res_valid pbch_ctrl.sv "      res_valid <= 1'b0;"; then
  $check --rtl "$work/res_valid" --build "$work/res_valid_run" > "$work/res_valid.log" 2>&1
  expect fail "res_valid without reset fails" "$work/res_valid.log" $? "^res_valid .* FAIL$"
else
  echo "FAIL  the res_valid reset line is no longer in pbch_ctrl.sv"
  failed=$((failed + 1))
fi

if mutant ring_sr pbch_ring.sv "      sr <= '0;"; then
  $check --rtl "$work/ring_sr" --build "$work/ring_sr_run" > "$work/ring_sr.log" 2>&1
  expect fail "ring shift register without reset fails" "$work/ring_sr.log" $? "^ring_so .* FAIL$"
else
  echo "FAIL  the shift register reset line is no longer in pbch_ring.sv"
  failed=$((failed + 1))
fi

# a missing source is a failure to run, never a pass
mkdir -p "$work/empty"
$check --rtl "$work/empty" --build "$work/empty_run" > "$work/empty.log" 2>&1
status=$?
if [ $status -eq 2 ] && grep -q "FAILED, missing source" "$work/empty.log"; then
  echo "ok    a missing source stops the check"
  passed=$((passed + 1))
else
  echo "FAIL  a missing source (status $status, see $work/empty.log)"
  failed=$((failed + 1))
fi

echo "four-state selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
