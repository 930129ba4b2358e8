#!/usr/bin/env bash
# usage: scripts/ci_flow_gate.sh [BUILD_DIR] [CONFIG]
set -uo pipefail

build=${1:-build/pbch}
config=${2:-flow/config.mk}
root=$(cd "$(dirname "$0")/.." && pwd)
logs=$build/logs/asap7/pbch/base
status=0

# stage logs through global placement
for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
             3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp; do
  if [ ! -s "$logs/$stage.log" ]; then
    echo "FAIL  $logs/$stage.log is missing"
    status=1
  fi
done

# constraints that match nothing
# the SDC is read at every stage, so each unmatched name shows in the logs
# as an STA warning that quotes the name ("port 'x' not found.").
unmatched_pattern="'[^']*' not found"
unmatched=$(cat "$logs"/2_*.log "$logs"/3_*.log 2>/dev/null \
  | grep -E '\[(WARNING|ERROR) STA-[0-9]+\]' | grep -E "$unmatched_pattern" | sort -u)
if [ -n "$unmatched" ]; then
  echo "FAIL  constraints that match nothing:"
  echo "$unmatched" | head -20
  status=1
else
  echo "ok    no unmatched constraint objects in the stage logs"
fi

# timing, macros and supplies on the global placement
results=$(realpath "$build")/results/asap7/pbch/base
export GATE_ODB=${GATE_ODB:-$results/3_3_place_gp.odb}
export GATE_SDC=${GATE_SDC:-$results/2_floorplan.sdc}
session=$build/flow_gate.log
${MAKE:-make} --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
  DESIGN_CONFIG="$(realpath "$config")" WORK_HOME="$(realpath "$build")" NUM_CORES="${NUM_CORES:-8}" \
  run RUN_SCRIPT="$root/flow/flow_gate.tcl" RUN_LOG_NAME_STEM=flow_gate > "$session" 2>&1
session_status=$?
grep -E '^(ok|FAIL) ' "$session"
if [ $session_status -ne 0 ] || ! grep -q '^flow_gate: 0 failed' "$session"; then
  echo "FAIL  gate session (see $session)"
  tail -5 "$session"
  status=1
fi
if grep -E '\[(WARNING|ERROR) STA-[0-9]+\]' "$session" | grep -Eq "$unmatched_pattern"; then
  echo "FAIL  the SDC names objects that are not in the placed design"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "flow gate: passed"
else
  echo "flow gate: failed"
fi
exit $status
