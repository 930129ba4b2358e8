#!/usr/bin/env bash
# usage: tests/proofs/run.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PROOF_DIR:-$root/build/proofs}
case $work in /*) ;; *) work=$PWD/$work ;; esac
rm -rf "$work"
mkdir -p "$work/src"
cp "$root"/rtl/*.sv "$root"/tb/macros/*.sv "$root/tests/unit/ICGx1_ASAP7_75t_L.sv" \
  "$root"/tests/proofs/*.sv "$root"/tests/proofs/*.sby "$work/src/"

# runs one proof on a source folder, prints its verdict
prove() {
  local name=$1 dir=$2 tag=$3
  (cd "$dir" && timeout 1800 sby -f -d "$work/$tag" "$name.sby" > "$work/$tag.log" 2>&1) || true
  tail -n 1 "$work/$tag.log" | grep -o "DONE (.*)" || echo "DONE (no verdict)"
}

# a copy of the sources with one RTL line replaced; the sed must change the file
spoil() {
  local tag=$1 file=$2 expr=$3
  mkdir -p "$work/$tag"
  cp "$work"/src/* "$work/$tag/"
  sed "$expr" "$work/src/$file" > "$work/$tag/$file"
  if cmp -s "$work/src/$file" "$work/$tag/$file"; then
    echo "FAIL: $tag did not change $file"
    exit 1
  fi
}

# each proof must fail on a design where its argument does not hold:
# ingest that ends no SSB on an early tone_tlast, so a second SSB starts while one is ingesting
spoil bad_end_bank pbch_ingest.sv 's/| ((mode == IN_SSB) \& (beat_last ^ tone_tlast))/| ((mode == IN_SSB) \& beat_last \& !tone_tlast)/'
# rate recovery that reads every other word and captures the held macro output in between
spoil bad_llr_read pbch_rate_recovery.sv 's/assign lr_en = reading;/assign lr_en = reading \&\& !read_addr[0];/'
# a stage-6 write-back and leaf chain that leave the stage-7 pointers of the last survivor in place
spoil bad_beta_pointer pbch_polar_dec.sv 's/|| (op_wb \&\& op_last \&\& stage_above\[s\])$/|| (op_wb \&\& op_last \&\& stage_above[s] \&\& (s != 7))/; s/|| (cascade_write \&\& chain_above\[s\]);/|| (cascade_write \&\& chain_above[s] \&\& (s != 7));/'

status=0
for name in end_bank llr_read beta_pointer; do
  bad=$(prove "$name" "$work/bad_$name" "bad_$name.run")
  good=$(prove "$name" "$work/src" "$name.run")
  echo "$name: $good, spoilt design: $bad"
  [ "$good" = "DONE (PASS, rc=0)" ] || status=1
  [ "$bad" = "DONE (FAIL, rc=2)" ] || status=1
done

if [ $status -eq 0 ]; then
  echo "proofs PASS"
else
  echo "proofs FAIL"
fi
exit $status
