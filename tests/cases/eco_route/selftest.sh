#!/usr/bin/env bash
# the eco route's wire comparison must pass a database where only the routed net gained a wire,
# and fail one where a kept net's via stack moved, a kept net gained a patch, the routed net has
# no wire, a supply rail changed, or the routed net differs from its routing session's copy
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/eco_route
work=${1:-$root/build/eco_route_selftest}
openroad=${OPENROAD_EXE:-openroad}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
result() {
  if [ "$2" -eq 1 ]; then
    echo "PASS  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1, see $work/$1.log"
    failed=$((failed + 1))
  fi
}

if ! ECO_CASE_DIR=$work "$openroad" -python -exit "$here/make_case.py" > "$work/make.log" 2>&1 \
  || [ ! -e "$work/session.odb" ]; then
  echo "FAIL  the test databases were not written, see $work/make.log"
  exit 1
fi

# compare NAME AFTER STATUS MESSAGE [ROUTED]: the comparison must end with STATUS and say MESSAGE
compare() {
  local name=$1 after=$2 status=$3 message=$4 routed=${5:-}
  ECO_COMPARE_BEFORE=$work/before.odb ECO_COMPARE_AFTER=$work/$after.odb ECO_COMPARE_NETS=$work/nets.txt \
    ECO_COMPARE_ROUTED=$routed "$openroad" -python -exit "$root/scripts/eco_route_compare.py" > "$work/$name.log" 2>&1
  local got=$? good=0
  [ $got -eq "$status" ] && grep -q "$message" "$work/$name.log" && good=1
  result "$name" $good
}

compare good good 0 "3 nets compared, 0 changed; 1 of 1 routed nets have wires"
compare moved moved 1 "changed: b"
compare patched patched 1 "changed: a"
compare unrouted unrouted 1 "without wire: c"
compare supply supply 1 "changed: VSS (special wires)"
compare session good 1 "not as routed: c" "$work/session.odb"

echo "eco route self-test: $passed passed, $failed failed"
[ $failed -eq 0 ]
