#!/usr/bin/env bash
# free space where the build is written: the landing checks write about 5 GB (synthesis,
# placement and three sign-off runs), so a disk with less than CI_MIN_FREE_GB free fails here at
# once instead of in a later step
set -u
dir=${1:-build}
need_gb=${CI_MIN_FREE_GB:-20}
mkdir -p "$dir" || { echo "cannot create $dir"; exit 1; }
avail_kb=$(df -Pk "$dir" | awk 'NR == 2 { print $4 }')
if ! [[ "$avail_kb" =~ ^[0-9]+$ ]]; then
  echo "cannot read the free space of $dir"
  exit 1
fi
avail_gb=$((avail_kb / 1024 / 1024))
if [ "$avail_gb" -lt "$need_gb" ]; then
  echo "disk: $avail_gb GB free under $dir, at least $need_gb GB needed"
  exit 1
fi
echo "disk: $avail_gb GB free under $dir (at least $need_gb GB needed)"
