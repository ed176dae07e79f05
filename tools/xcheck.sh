#!/bin/bash
# Four-state reset check of the control outputs, in Poppy
#
# Usage: tools/xcheck.sh [+reset_cycles=N] [+check_from=N]
# XCHECK_RTL names another RTL folder, XCHECK_BUILD another build folder.

set -u
cd "$(dirname "$0")/.."

build=${XCHECK_BUILD:-build/xcheck}
rtl=${XCHECK_RTL:-rtl}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Refuse to run without every input
if ! command -v poppy > /dev/null; then
  echo "FAIL xcheck: poppy is not on PATH"
  exit 1
fi
if [ ! -f "$kit_cells" ]; then
  echo "FAIL xcheck: no cell model at $kit_cells"
  exit 1
fi

# Write the file list
mkdir -p "$build"
list=$build/files.f
ls "$rtl"/*.sv models/*.sv > "$list"
echo "$kit_cells" >> "$list"
echo tests/xcheck/xcheck_tb.sv >> "$list"
echo "xcheck: $(wc -l < "$list") files, simulating in four states"

# Run from unknown registers and memories
log=$build/xcheck.log
poppy sim -f "$list" --top xcheck_tb --timescale 1ns/1ps -nospecify --seed 1 --threads 1 --build-threads 1 "$@" > "$log" 2>&1
status=$?
grep -E "^xcheck:|XCHECK|rror" "$log"

if [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$log"; then
  echo "PASS xcheck"
  exit 0
fi
echo "FAIL xcheck (simulator exit $status, log $log)"
exit 1
