#!/usr/bin/env bash
# every tool that the build and the landing checks call
set -u
missing=0
for tool in signoff yosys openroad verilator iverilog python3 make klayout sby yosys-abc; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing: $tool"
    missing=1
  fi
done
if ! python3 -c "import numpy" 2> /dev/null; then
  echo "missing: numpy for python3"
  missing=1
fi
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
  echo "missing: OpenROAD-flow-scripts asap7 platform"
  missing=1
fi
[ $missing -eq 0 ] && echo "all tools found"
exit $missing
