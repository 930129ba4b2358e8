#!/usr/bin/env bash
# usage: tests/rr_seed/run.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SEED_DIR:-$root/build/rr_seed}
mkdir -p "$work"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module seed_tb --Mdir "$work/obj" -o seed \
  "$root/rtl/pbch_pkg.sv" "$root/tests/unit/ICGx1_ASAP7_75t_L.sv" "$root/rtl/pbch_clock_gate.sv" \
  "$root/rtl/pbch_channel_array.sv" "$root/rtl/pbch_rate_recovery.sv" \
  "$root/tests/rr_seed/seed_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "FAIL: build"; exit 1; }

# one spoilt expectation, at offset 7 and cell ID bit 9, must fail
"$work/obj/seed" +spoil > "$work/spoil.log" 2>&1 || true
if ! grep -qx "CHECK FAIL" "$work/spoil.log"; then
  echo "FAIL: the check passed a spoilt expectation"
  exit 1
fi

"$work/obj/seed" > "$work/seed.log" 2>&1 || true
grep -v "^- " "$work/seed.log"
grep -qx "CHECK PASS" "$work/seed.log"
echo "rr_seed PASS"
