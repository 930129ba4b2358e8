#!/usr/bin/env bash
# self-test of the flow's content stamps (scripts/flow_stamps.py) on a copy of the checkout's
# stage inputs and a build folder of empty stand-in outputs: a kept stage must be dated as up to
# date, a changed hook must send its stage and every later one back to the epoch, a stage that was
# not rewritten must not be stamped, a results file and a file of flow/ that no stage lists must
# fail
set -euo pipefail
cd "$(dirname "$0")/../../.."
work=${STAMPS_DIR:-build/flow_stamps_selftest}
rm -rf "$work"
mkdir -p "$work/root" "$work/build"
cp -r rtl constraints flow "$work/root/"
mkdir -p "$work/root/scripts"
cp scripts/clock_cells.py scripts/eco_route_scratch.py scripts/eco_route_compare.py \
  scripts/gds_wire_patch.py scripts/wire_shapes.py "$work/root/scripts/"
stamps() { python3 scripts/flow_stamps.py "$@" --root "$work/root"; }
results=$work/build/results/asap7/pbch/base
logs=$work/build/logs/asap7/pbch/base
mkdir -p "$results" "$logs" "$work/build/objects/asap7/pbch/base"
fail() { echo "FAIL: $*"; exit 1; }

# stand-in outputs of each stage, written in stage order
write_stage() {
  for file in "$@"; do : > "$file"; done
  sleep 0.05
}
write_stage "$results"/1_synth.odb "$results"/1_synth.sdc "$results"/1_2_yosys.v "$work/build/synth.v"
write_stage "$results"/2_floorplan.odb "$results"/2_floorplan.sdc
write_stage "$results"/3_place.odb "$results"/3_place.sdc
write_stage "$results"/4_cts.odb "$results"/4_cts.sdc
write_stage "$results"/5_1_grt.odb "$results"/5_1_grt.sdc
write_stage "$results"/5_2_route.odb
write_stage "$results"/5_route.odb "$results"/5_route.sdc
write_stage "$results"/6_final.odb "$results"/6_final.gds "$results"/6_final.v "$results"/6_final.sdc "$logs"/6_report.log

stamps record "$work/build" --extra "NUM_CORES=8" | tee "$work/record1.txt"
[ "$(grep -c ': stamped' "$work/record1.txt")" -eq 8 ] || fail "all eight stages should be stamped"

# a changed thread count matches nothing
stamps status "$work/build" --extra "NUM_CORES=4" | tee "$work/status1.txt"
[ "$(grep -c ' stale' "$work/status1.txt")" -eq 8 ] || fail "another thread count should match no stage"

# unchanged inputs: every stage kept, dated in stage order
stamps prepare "$work/build" --extra "NUM_CORES=8" | tee "$work/prepare1.txt"
[ "$(grep -c ': kept' "$work/prepare1.txt")" -eq 8 ] || fail "unchanged inputs should keep every stage"
[ "$results"/2_floorplan.odb -nt "$results"/1_synth.odb ] || fail "floorplan should be dated after synthesis"
[ "$logs"/6_report.log -nt "$results"/5_route.odb ] || fail "finish should be dated after the eco stage"

# a changed eco hook: synthesis to detailed route kept, eco and finish to be built
echo "# changed" >> "$work/root/flow/eco.tcl"
stamps prepare "$work/build" --extra "NUM_CORES=8" | tee "$work/prepare2.txt"
grep -q "drt: kept" "$work/prepare2.txt" || fail "detailed route should be kept"
grep -q "eco: to be built" "$work/prepare2.txt" || fail "the eco stage should be rebuilt"
grep -q "finish: to be built" "$work/prepare2.txt" || fail "finish should be rebuilt"
[ "$results"/5_route.odb -nt "$results"/5_2_route.odb ] && fail "the stale eco output should be dated before its input"
[ -e "$work/build/stamps/eco" ] && fail "the stale eco stamp should be removed"

# nothing rewritten: nothing stamped past detailed route
stamps record "$work/build" --extra "NUM_CORES=8" | tee "$work/record2.txt"
grep -q "eco: older than its inputs, not stamped" "$work/record2.txt" || fail "an eco output that was not rewritten should not be stamped"

# the eco stage rewritten: stamped, finish still not
write_stage "$results"/5_route.odb "$results"/5_route.sdc
stamps record "$work/build" --extra "NUM_CORES=8" | tee "$work/record3.txt"
grep -q "eco: stamped" "$work/record3.txt" || fail "the rewritten eco stage should be stamped"
grep -q "finish: older than its inputs, not stamped" "$work/record3.txt" || fail "finish should not be stamped"

# a results file that no stage lists stops prepare
: > "$results"/stray.odb
if stamps prepare "$work/build" --extra "NUM_CORES=8" > "$work/prepare3.txt" 2>&1; then
  fail "a results file that no stage lists should stop prepare"
fi
grep -q "stray.odb belongs to no stage" "$work/prepare3.txt" || fail "prepare should name the stray file"
rm "$results"/stray.odb

# a file of flow/ that no stage lists fails the check
: > "$work/root/flow/unlisted.tcl"
if stamps check > "$work/check.txt"; then fail "an unlisted flow file should fail the check"; fi
grep -q "flow/unlisted.tcl belongs to no stage" "$work/check.txt" || fail "the check should name the unlisted file"
echo "flow stamps self-test passed"
