#!/usr/bin/env bash
# usage: scripts/own_checks.sh [RESULTS_DIR] [LOG_DIR]
# the project's own sign-off scripts on one flow run; exit status 1 if any misses or cannot run
set -uo pipefail
cd "$(dirname "$0")/.."

results=${1:-build/pbch/results/asap7/pbch/base}
logs=${2:-build/own_checks_run}
mkdir -p "$logs"
failed=()

check() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS  $name: $(grep -m1 -E 'PASS|pass' "$logs/$name.log" | cut -c1-150)"
  else
    echo "FAIL  $name: $(grep -m1 -E 'FAIL|fail|Error|error' "$logs/$name.log" | cut -c1-150)"
    failed+=("$name")
  fi
}

openroad_run=(openroad -exit -no_splash -threads 4)

# a revision made by eco on the base's database has no floorplan of its own: OWN_CHECKS_FLOORPLAN
# names the base's, on which the revision's synthesized netlist is measured
floorplan=${OWN_CHECKS_FLOORPLAN:-$results/2_1_floorplan.odb}
check utilization_start env CHECK_UTIL_MODE=start CHECK_ODB="$floorplan" \
  CHECK_SYNTH_ODB="$results/1_synth.odb" "${openroad_run[@]}" scripts/check_utilization.tcl
check utilization_final env CHECK_UTIL_MODE=final CHECK_ODB="$results/6_final.odb" \
  "${openroad_run[@]}" scripts/check_utilization.tcl
check slvt env CHECK_ODB="$results/6_final.odb" "${openroad_run[@]}" scripts/check_slvt.tcl
check clock_tree env CHECK_ODB="$results/6_final.odb" CHECK_SDC=constraints/func.sdc \
  CHECK_SPEF="$results/6_final.spef" "${openroad_run[@]}" scripts/check_clock_tree.tcl
check scan_shift python3 scripts/scan_shift_sim.py "$results/6_final.v" "$results/scan_chains.json" \
  --build "$logs/scan_shift"
check fourstate python3 scripts/fourstate_sim.py --build "$logs/fourstate"

echo
if [ ${#failed[@]} -gt 0 ]; then
  echo "own checks missed: ${failed[*]}"
  exit 1
fi
echo "own checks passed"
