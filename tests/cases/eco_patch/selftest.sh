#!/usr/bin/env bash
# the equivalence check of a patched netlist must pass a layout-style netlist of the same logic
# (scan flops, clock buffers, a resized clock gate, pin swaps, port buffers, taps and fill) and fail
# one with a flop taken off its clock gate and one with a changed gate.
# with ECO_SELFTEST_ODB and ECO_SELFTEST_NETLIST set, it also patches that database with the
# revision netlist, and then with the same edit list spoilt in one new gate, which must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/eco_patch
work=$(realpath -m "${1:-$root/build/eco_patch_selftest}")
python=${ECO_PYTHON:-python3}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
result() {
  if [ "$2" -eq 1 ]; then
    echo "PASS  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1, see $work/$1"
    failed=$((failed + 1))
  fi
}

# small cases
for case in gate:PASS gate_ungated:FAIL gate_logic:FAIL; do
  name=${case%%:*}
  expected=${case##*:}
  $python "$root/scripts/eco_patch_equiv.py" --gold "$here/gold.v" --gate "$here/$name.v" \
    --out "$work/$name" > "$work/$name.log" 2>&1
  good=0
  tail -n 1 "$work/$name.log" | grep -q "eco_patch_equiv: $expected" && good=1
  result "$name" $good
done

# the whole design, when a database and a revision are given
if [ -n "${ECO_SELFTEST_ODB:-}" ] && [ -n "${ECO_SELFTEST_NETLIST:-}" ]; then
  right=$work/right
  mkdir -p "$right"
  ECO_ODB=$ECO_SELFTEST_ODB ECO_NETLIST=$ECO_SELFTEST_NETLIST ECO_OUT=$right/patched.odb ECO_WORK=$right \
    ECO_EQUIV=1 openroad -exit -no_splash -threads 1 "$root/scripts/eco_patch.tcl" > "$right/run.log" 2>&1
  good=0
  grep -q "eco_patch_equiv: PASS" "$right/run.log" && good=1
  result right/run.log $good

  # the first AND, OR, NAND or NOR of the patch takes the opposite function
  wrong=$work/wrong
  mkdir -p "$wrong"
  awk 'BEGIN {swap["AND"] = "OR"; swap["OR"] = "AND"; swap["NAND"] = "NOR"; swap["NOR"] = "NAND"}
    !done && /^inst / && match($3, /^(AND|OR|NAND|NOR)[234]x/) {
      kind = substr($3, 1, RLENGTH - 2)
      $3 = swap[kind] substr($3, length(kind) + 1)
      done = 1
    } {print}' "$right/edits.txt" > "$wrong/edits.txt"
  # the same register names as the right patch, so that only the spoilt gate differs
  cp "$right/registers.txt" "$wrong/" 2>/dev/null
  good=0
  if ! cmp -s "$right/edits.txt" "$wrong/edits.txt"; then
    ECO_ODB=$ECO_SELFTEST_ODB ECO_NETLIST=$ECO_SELFTEST_NETLIST ECO_EDITS=$wrong/edits.txt \
      ECO_OUT=$wrong/patched.odb ECO_WORK=$wrong ECO_EQUIV=1 \
      openroad -exit -no_splash -threads 1 "$root/scripts/eco_patch.tcl" > "$wrong/run.log" 2>&1
    grep -q "eco_patch_equiv: FAIL" "$wrong/run.log" && grep -q "FLW-0980" "$wrong/run.log" && good=1
  fi
  result wrong/run.log $good
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
