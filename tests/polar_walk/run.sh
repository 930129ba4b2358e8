#!/usr/bin/env bash
# usage: tests/polar_walk/run.sh [PE_PER_PATH ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WALK_DIR:-$root/build/polar_walk}
sizes=${*:-4 8}

# builds the sequencer with the given decoder size and information set, runs its walk once
walk() {
  local name=$1 pe=$2 info_sed=$3
  local dir=$work/$name
  mkdir -p "$dir"
  sed "s/parameter int PE_PER_PATH = [0-9]*;/parameter int PE_PER_PATH = $pe;/" \
    "$root/rtl/pbch_pkg.sv" > "$dir/pbch_pkg.sv"
  sed "$info_sed" "$root/rtl/pbch_polar_seq.sv" > "$dir/pbch_polar_seq.sv"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module walk_tb --Mdir "$dir/obj" -o walk \
    "$dir/pbch_pkg.sv" "$dir/pbch_polar_seq.sv" "$root/tests/polar_walk/walk_tb.sv" \
    > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; echo "FAIL: build $name"; exit 1; }
  "$dir/obj/walk" > "$dir/walk.log" 2>&1 || true
  grep -v "^- " "$dir/walk.log"
}

# bits 100, 150 and 200 in place of 247, 253 and 254 leave (7, 0), (6, 128) and (5, 192)
# unfrozen, so the stage-8 write-back has to read betaL words and the check must fail
walk bad 4 "s/'{247, 253, 254,/'{100, 150, 200,/"
if ! grep -qx "CHECK FAIL" "$work/bad/walk.log"; then
  echo "FAIL: the check passed an information set with a stage-8 read"
  exit 1
fi

for pe in $sizes; do
  walk "p$pe" "$pe" ""
  grep -qx "CHECK PASS" "$work/p$pe/walk.log" || { echo "FAIL: walk at P = $pe"; exit 1; }
done
echo "polar_walk PASS"
