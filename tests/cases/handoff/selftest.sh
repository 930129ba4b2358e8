#!/usr/bin/env bash
# the hand-off check must pass a complete set of small views and fail each broken copy
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/handoff
work=$(mkdir -p "${1:-build/handoff_selftest}" && realpath "${1:-build/handoff_selftest}")
passed=0
failed=0

# a copy of the good views, with the GDSII header and end of library written in
fresh() {
  local folder=$work/$1
  rm -rf "$folder"
  cp -r "$cases/good" "$folder"
  printf '\000\006\000\002\002\130\000\004\004\000' > "$folder/pbch.gds"
  echo "$folder"
}

expect() {
  local want=$1 name=$2 folder=$3 pattern=$4
  local status
  python3 "$root/scripts/handoff_check.py" "$folder" > "$folder.log" 2>&1
  status=$?
  if [ "$want" = pass ] && [ $status -eq 0 ] && grep -q -- "$pattern" "$folder.log"; then
    echo "ok    $name: $(tail -1 "$folder.log")"
    passed=$((passed + 1))
  elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$folder.log"; then
    echo "ok    $name: $(grep -m1 -- "$pattern" "$folder.log")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $folder.log): $(tail -1 "$folder.log")"
    failed=$((failed + 1))
  fi
}

folder=$(fresh good)
expect pass "complete views" "$folder" "PASS 8 views"

folder=$(fresh missing)
rm "$folder/pbch.lef"
expect fail "abstract missing" "$folder" "pbch.lef is missing"

folder=$(fresh empty)
: > "$folder/pbch.v"
expect fail "netlist empty" "$folder" "pbch.v is empty"

folder=$(fresh sourced)
cp "$cases/bad/pbch_func.sdc" "$folder/"
expect fail "constraints source the installed procedures" "$folder" "pbch_func.sdc:4 sources a file"

folder=$(fresh path)
cp "$cases/bad/pbch_shift.sdc" "$folder/"
expect fail "constraints name a path of this machine" "$folder" "pbch_shift.sdc:1 names an absolute path"

folder=$(fresh scan)
cp "$cases/bad/pbch_shift_ss.lib" "$folder/"
expect fail "shift view without scan arcs" "$folder" "no setup and hold arcs from 2 of 2 scan inputs"

folder=$(fresh cell)
sed -i 's/MACRO pbch_top/MACRO pbch_core/; s/END pbch_top/END pbch_core/' "$folder/pbch.lef"
expect fail "abstract names another cell" "$folder" "views name different cells"

echo
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
