#!/usr/bin/env bash
# the scan shift simulation must pass the generated netlist and fail each
# broken one on exactly the chains that were broken
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/scan_shift_selftest}
check="python3 $root/scripts/scan_shift_sim.py"
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if ! python3 "$root/tests/cases/scan_shift/gen_netlist.py" --out "$work/cases" > "$work/gen.log" 2>&1; then
  echo "FAIL  the generator stopped, see $work/gen.log"
  exit 1
fi
chains="$work/cases/chains.json"

# expect NAME WANT LOG STATUS [CHAIN...]: WANT is pass, fail or error
expect() {
  local name=$1 want=$2 log=$3 status=$4
  shift 4
  local good=1
  case $want in
    pass)
      [ "$status" -eq 0 ] && grep -q "^scan shift: PASSED" "$log" || good=0
      ;;
    fail)
      [ "$status" -eq 1 ] || good=0
      [ "$(grep -cE ' FAIL( |$)' "$log")" -eq $# ] || good=0
      for chain in "$@"; do
        grep -Eq "^ +$chain  [a-z_]+ .* FAIL" "$log" || good=0
      done
      ;;
    *)
      [ "$status" -eq 2 ] && grep -q "^scan shift: FAILED, $want" "$log" || good=0
      ;;
  esac
  if [ $good -eq 1 ]; then
    echo "ok    $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (status $status, see $log)"
    failed=$((failed + 1))
  fi
}

run() {
  local case=$1
  shift
  $check "$@" --build "$work/run_$case" > "$work/$case.log" 2>&1
}

run good "$work/cases/good.v" "$chains"
expect "stitched netlist passes" pass "$work/good.log" $?

run good_full "$work/cases/good.v" "$chains" --full
expect "stitched netlist passes with every cell simulated" pass "$work/good_full.log" $?

run broken_link "$work/cases/broken_link.v" "$chains"
expect "open SI pin fails chain 4" fail "$work/broken_link.log" $? 4
grep -q "X or Z from cycle" "$work/broken_link.log" || { echo "FAIL  the open SI pin shows no X"; failed=$((failed + 1)); }

run moved_flop "$work/cases/moved_flop.v" "$chains"
expect "flop moved between chains fails chains 6 and 7" fail "$work/moved_flop.log" $? 6 7

run extra_inverter "$work/cases/extra_inverter.v" "$chains"
expect "extra inverter fails chain 9" fail "$work/extra_inverter.log" $? 9

run extra_inverter_full "$work/cases/extra_inverter.v" "$chains" --full
expect "extra inverter fails chain 9 with every cell simulated" fail "$work/extra_inverter_full.log" $? 9

run ring_flop_on_clk "$work/cases/ring_flop_on_clk.v" "$chains"
expect "ring flop on clk fails chain 15" fail "$work/ring_flop_on_clk.log" $? 15

run unknown_cell "$work/cases/unknown_cell.v" "$chains"
expect "cell without a model stops the check" "no simulation model" "$work/unknown_cell.log" $?

run missing "$work/cases/missing.v" "$chains"
expect "missing netlist stops the check" "cannot read the netlist" "$work/missing.log" $?

head -n 200 "$work/cases/good.v" > "$work/cases/truncated.v"
run truncated "$work/cases/truncated.v" "$chains"
expect "truncated netlist stops the check" ".*has no endmodule" "$work/truncated.log" $?

sed '0,/\.SI(/s//.SJ(/' "$work/cases/good.v" > "$work/cases/bad_pin.v"
run bad_pin "$work/cases/bad_pin.v" "$chains"
expect "simulator error stops the check" "iverilog exited with [1-9]" "$work/bad_pin.log" $?

python3 - "$chains" "$work/cases/short.json" <<'EOF'
import json, sys
data = json.load(open(sys.argv[1]))
data["chains"][3]["flops"].pop()
json.dump(data, open(sys.argv[2], "w"))
EOF
run short "$work/cases/good.v" "$work/cases/short.json"
expect "chain length that disagrees with its flop list stops the check" ".*has length 40 but lists 39 flops" \
  "$work/short.log" $?

echo "scan-shift selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
