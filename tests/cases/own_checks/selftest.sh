#!/usr/bin/env bash
# the utilization, SLVT and clock-tree checks must pass on a small block
# built by the stock flow and fail on tightened limits and broken copies.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/own_checks
build=$(mkdir -p "${1:-build/own_checks}" && realpath "${1:-build/own_checks}")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=${TMPDIR:-/tmp}
threads=${NUM_CORES:-4}
results=$build/results/asap7/check_block/base
work=$build/selftest
mkdir -p "$work"
passed=0
failed=0

# test block
# the stock flow runs through to the final database, so every stage is there.
${MAKE:-make} --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$cases/config.mk" \
  WORK_HOME="$build" NUM_CORES="$threads" > "$work/flow.log" 2>&1 ||
  { echo "FAIL  the test block did not build (see $work/flow.log)"; exit 1; }
for file in 1_synth.odb 2_1_floorplan.odb 4_cts.odb 4_cts.sdc 6_final.odb 6_final.sdc 6_final.spef; do
  if [ ! -f "$results/$file" ]; then
    echo "FAIL  $results/$file is missing (see $work/flow.log)"
    exit 1
  fi
done

run() {
  local script=$1 log=$2
  shift 2
  env "$@" openroad -exit -no_splash -threads "$threads" "$root/scripts/$script.tcl" > "$work/$log.log" 2>&1
}

expect() {
  local want=$1 name=$2 log=$3 status=$4 pattern=$5
  local verdict
  verdict=$(grep -E '^check_[a-z_]+: (PASS|FAIL)' "$work/$log.log" | tail -1)
  if [ "$want" = pass ] && [ "$status" -eq 0 ] && [[ $verdict == *": PASS "* ]] && grep -q -- "$pattern" "$work/$log.log"; then
    echo "ok    $name: $verdict"
    passed=$((passed + 1))
  elif [ "$want" = fail ] && [ "$status" -ne 0 ] && [[ $verdict == *": FAIL "* ]] && grep -q -- "$pattern" "$work/$log.log"; then
    echo "ok    $name: $verdict"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $work/$log.log): $verdict"
    failed=$((failed + 1))
  fi
}

# utilization
# the test block is floorplanned at 35%, so the default target of 46% must fail.
run check_utilization util_start CHECK_UTIL_MODE=start CHECK_ODB="$results/2_1_floorplan.odb" \
  CHECK_SYNTH_ODB="$results/1_synth.odb" CHECK_UTIL_TARGET=35
expect pass "starting utilization at its own target" util_start $? "macros 1 "
run check_utilization util_start_target CHECK_UTIL_MODE=start CHECK_ODB="$results/2_1_floorplan.odb" \
  CHECK_SYNTH_ODB="$results/1_synth.odb"
expect fail "starting utilization against 46%" util_start_target $? "target 46 +- 1"
run check_utilization util_final CHECK_UTIL_MODE=final CHECK_ODB="$results/6_final.odb"
expect pass "final utilization" util_final $? "fillers [1-9]"
run check_utilization util_final_ceiling CHECK_UTIL_MODE=final CHECK_ODB="$results/6_final.odb" CHECK_UTIL_MAX=10
expect fail "final utilization over a 10% ceiling" util_final_ceiling $? "ceiling 10%"
run check_utilization util_missing CHECK_UTIL_MODE=final CHECK_ODB="$work/missing.odb"
expect fail "missing database" util_missing $? "is missing"

# SLVT share
run check_slvt slvt CHECK_ODB="$results/6_final.odb"
expect pass "SLVT share" slvt $? "^SL "
SOURCE_ODB="$results/6_final.odb" BROKEN_ODB="$work/slvt_swapped.odb" \
  openroad -exit -no_splash -threads "$threads" "$cases/swap_slvt.tcl" > "$work/slvt_swap.log" 2>&1
run check_slvt slvt_swapped CHECK_ODB="$work/slvt_swapped.odb"
expect fail "half the cells swapped to SLVT" slvt_swapped $? "ceiling 32%"

# clock tree
run check_clock_tree clock CHECK_ODB="$results/4_cts.odb" CHECK_SDC="$results/4_cts.sdc"
expect pass "clock tree after CTS" clock $? "u_ram/clk (macro, rise)"
run check_clock_tree clock_final CHECK_ODB="$results/6_final.odb" CHECK_SDC="$results/6_final.sdc" \
  CHECK_SPEF="$results/6_final.spef"
expect pass "clock tree with extracted parasitics" clock_final $? "spef 6_final.spef"
run check_clock_tree clock_insertion CHECK_ODB="$results/4_cts.odb" CHECK_SDC="$results/4_cts.sdc" CHECK_INSERTION_MAX=20
expect fail "insertion over 20 ps" clock_insertion $? "limits 20 ps"
SOURCE_ODB="$results/4_cts.odb" BROKEN_ODB="$work/clock_delayed.odb" DELAY_INST=u_ram DELAY_PIN=clk \
  openroad -exit -no_splash -threads "$threads" "$cases/delay_clock.tcl" > "$work/clock_delay.log" 2>&1
run check_clock_tree clock_delayed CHECK_ODB="$work/clock_delayed.odb" CHECK_SDC="$results/4_cts.sdc"
expect fail "four buffers ahead of the macro clock" clock_delayed $? "latest"
grep -A1 "^  latest" "$work/clock_delayed.log" | grep -q "u_ram/clk" ||
  { echo "FAIL  the delayed macro clock pin is not the latest sink"; failed=$((failed + 1)); }
run check_clock_tree clock_unknown CHECK_ODB="$results/4_cts.odb" CHECK_SDC="$results/4_cts.sdc" CHECK_CLOCKS="clk core_clock"
expect fail "clock missing from the SDC" clock_unknown $? "core_clock is not defined"
SOURCE_ODB="$results/6_final.odb" BROKEN_ODB="$work/name_clash.odb" \
  openroad -exit -no_splash -threads "$threads" "$cases/name_clash.tcl" > "$work/name_clash_make.log" 2>&1
run check_clock_tree clock_name_clash CHECK_ODB="$work/name_clash.odb" CHECK_SDC="$results/6_final.sdc" \
  CHECK_SPEF="$results/6_final.spef"
expect fail "a clock net named as its driving cell" clock_name_clash $? "share their name with a cell"

echo "own-checks selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
