#!/usr/bin/env bash
# the GDS wire patch must leave a GDS that holds every wire alone, draw a wire end that lies only
# under a via's pad, and stop on too many missing shapes, an unknown layer or a line it cannot read
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/gds_patch
work=${1:-$root/build/gds_patch_selftest}
python=${PYTHON_EXE:-python3}
patch="$python $root/scripts/gds_wire_patch.py"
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

if ! $python "$here/make_gds.py" "$work/in.gds" > "$work/make.log" 2>&1; then
  echo "FAIL  the test GDS was not written, see $work/make.log"
  exit 1
fi

# refused NAME SHAPES MESSAGE [OPTION...]: the script must stop, saying MESSAGE, and write no GDS
refused() {
  local name=$1 shapes=$2 message=$3
  shift 3
  $patch "$here/$shapes" "$work/in.gds" "$work/$name.gds" "$@" > "$work/$name.log" 2>&1
  local status=$? good=0
  [ $status -ne 0 ] && grep -q "$message" "$work/$name.log" && [ ! -e "$work/$name.gds" ] && good=1
  result "$name" $good
}

$patch "$here/covered.txt" "$work/in.gds" "$work/covered.gds" > "$work/covered.log" 2>&1
status=$?
good=0
[ $status -eq 0 ] && grep -q "0 regions added" "$work/covered.log" && good=1
result covered $good

$patch "$here/short_end.txt" "$work/in.gds" "$work/short_end.gds" > "$work/short_end.log" 2>&1
status=$?
good=0
[ $status -eq 0 ] && grep -q "1 regions added" "$work/short_end.log" && grep -q "M2 at -0.003 0.009 um, 6 x 18 nm" "$work/short_end.log" && good=1
# the patched GDS then holds the wire end, and a second pass finds nothing
if [ $good -eq 1 ]; then
  $patch "$here/short_end.txt" "$work/short_end.gds" "$work/short_end2.gds" > "$work/short_end2.log" 2>&1 || good=0
  grep -q "0 regions added" "$work/short_end2.log" || good=0
fi
result short_end $good

refused limit short_end.txt "over the limit" --max-added 0
refused bad_layer bad_layer.txt "has no GDS layer"
refused bad_line bad_line.txt "not understood"

echo "gds patch self-test: $passed passed, $failed failed"
[ $failed -eq 0 ]
