#!/bin/bash
# Scan shift simulation of every chain

set -u -o pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift_sim.sh [--break SED_FILE] [--work DIR] LAYOUT.def|NETLIST.v"
work=build/checks/scan
break_file=""
while [ $# -gt 1 ]; do
  case "$1" in
    --break) break_file=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
layout=${1:-}
if [ -z "$layout" ] || [ ! -f "$layout" ]; then
  echo "SCAN FAIL no layout '${layout}'"
  echo "$usage"
  exit 2
fi
if [ -n "$break_file" ] && [ ! -f "$break_file" ]; then
  echo "SCAN FAIL no file $break_file"
  exit 2
fi
mkdir -p "$work"
cells=build/checks/cells

# Write the netlist of a DEF
case "$layout" in
  *.def)
    echo "writing the netlist of $layout"
    LAYOUT_DEF=$layout NETLIST_OUT=$work/stitched.v \
      openroad -no_init -no_splash -exit -threads 3 scripts/write_layout_netlist.tcl > "$work/write_netlist.log" 2>&1 \
      || { tail -20 "$work/write_netlist.log"; echo "SCAN FAIL netlist not written"; exit 2; }
    ;;
  *.v)
    echo "leaving the fill, decap and tap cells out of $layout"
    sed -E '/^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\);\s*$/d' "$layout" > "$work/stitched.v"
    ;;
  *)
    echo "SCAN FAIL $layout is neither DEF nor Verilog"
    exit 2
    ;;
esac

# Apply a deliberate fault
if [ -n "$break_file" ]; then
  echo "applying $break_file"
  before=$(sha256sum < "$work/stitched.v")
  sed -i -f "$break_file" "$work/stitched.v"
  if [ "$(sha256sum < "$work/stitched.v")" = "$before" ]; then
    echo "SCAN FAIL $break_file changed nothing"
    exit 2
  fi
fi

# Find each chain's length and polarity
echo "tracing chains"
python3 scripts/scan_chains.py "$work/stitched.v" --plusargs "$work/chains.args" | grep -v "^read /" \
  || { echo "SCAN FAIL chains not traced"; exit 1; }

# Make cell models for each threshold voltage
scripts/cell_models.sh "$cells" || { echo "SCAN FAIL no cell models"; exit 2; }

# Build and run in four states, so that an open chain shows as X
echo "building the simulation"
iverilog -g2012 -o "$work/scan.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.sv "$work/stitched.v" \
  "$cells"/asap7_R.v "$cells"/asap7_L.v "$cells"/asap7_SL.v models/fakeram7_2048x39.sv models/fakeregfile_32x46.sv \
  > "$work/build.log" 2>&1 || { grep -v "sorry: ifnone" "$work/build.log" | tail -20; echo "SCAN FAIL build"; exit 2; }
echo "shifting"
vvp -n "$work/scan.vvp" $(cat "$work/chains.args") 2>&1 | tee "$work/sim.log"
grep -q "^SCAN PASS" "$work/sim.log"
