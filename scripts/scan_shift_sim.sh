#!/bin/bash
# Scan shift simulation of every chain

set -u -o pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift_sim.sh --description SCAN.rst --work DIR [--cells DIR] [--break SED_FILE] [--misdescribe SED_FILE] LAYOUT.def|NETLIST.v"
work=""
cells=""
description=""
break_file=""
misdescribe_file=""
while [ $# -gt 1 ]; do
  case "$1" in
    --description) description=$2; shift 2 ;;
    --break) break_file=$2; shift 2 ;;
    --misdescribe) misdescribe_file=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --cells) cells=$2; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
layout=${1:-}
if [ -z "$layout" ] || [ ! -f "$layout" ]; then
  echo "SCAN FAIL no layout '${layout}'"
  echo "$usage"
  exit 2
fi
if [ -z "$description" ] || [ ! -f "$description" ]; then
  echo "SCAN FAIL no scan description '${description}'"
  echo "$usage"
  exit 2
fi
if [ -z "$work" ]; then
  echo "SCAN FAIL no work folder"
  echo "$usage"
  exit 2
fi
for edit in "$break_file" "$misdescribe_file"; do
  if [ -n "$edit" ] && [ ! -f "$edit" ]; then
    echo "SCAN FAIL no file $edit"
    exit 2
  fi
done
mkdir -p "$work"
cells=${cells:-$(dirname "$work")/cells}
simulate=${GATE_SIM_RUN:-tools/gate_sim.sh}

# Write the netlist of a DEF
case "$layout" in
  *.def)
    echo "writing the netlist of $layout"
    LAYOUT_DEF=$layout NETLIST_OUT=$work/stitched.v \
      openroad -no_init -no_splash -exit -threads 2 scripts/write_layout_netlist.tcl > "$work/write_netlist.log" 2>&1 \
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

# Apply a deliberate fault to a copy of a file
apply_edit() {
  local edit=$1 target=$2 before
  echo "applying $edit to $target"
  before=$(sha256sum < "$target")
  sed -i -f "$edit" "$target"
  if [ "$(sha256sum < "$target")" = "$before" ]; then
    echo "SCAN FAIL $edit changed nothing"
    exit 2
  fi
}
[ -n "$break_file" ] && apply_edit "$break_file" "$work/stitched.v"
cp "$description" "$work/description.rst"
[ -n "$misdescribe_file" ] && apply_edit "$misdescribe_file" "$work/description.rst"

# Take the chains from the description and hold the netlist to it. The
# simulation runs even when they differ, so that it shows what a tester would see.
echo "reading $description and tracing the chains"
rm -f "$work/chains.args"
python3 scripts/scan_chains.py "$work/stitched.v" --description "$work/description.rst" --plusargs "$work/chains.args" \
  2>&1 | grep -v "^read /"
trace_status=${PIPESTATUS[0]}
if [ ! -s "$work/chains.args" ]; then
  echo "SCAN FAIL the scan description gave no chains"
  exit 2
fi

# Make cell models for each threshold voltage
scripts/cell_models.sh "$cells" || { echo "SCAN FAIL no cell models"; exit 2; }

# Build and run in four states, so that an open chain shows as X
echo "building and shifting"
printf '%s\n' tests/scan/scan_shift_tb.sv "$work/stitched.v" "$cells"/asap7_R.v "$cells"/asap7_L.v \
  "$cells"/asap7_SL.v models/fakeram7_2048x39.sv models/fakeregfile_32x46.sv > "$work/files.f"
$simulate "$work/files.f" scan_shift_tb "$work/sim.log" $(cat "$work/chains.args")
sim_status=$?
grep -E "^(shifting|cycle|chain|SCAN)" "$work/sim.log"

# Pass only when the netlist matches the description and every chain shifted
if [ "$trace_status" -ne 0 ]; then
  echo "SCAN FAIL the netlist does not match $description"
  exit 1
fi
if [ "$sim_status" -ne 0 ] || ! grep -q "^SCAN PASS" "$work/sim.log"; then
  grep -q "^SCAN FAIL" "$work/sim.log" || { tail -20 "$work/sim.log"; echo "SCAN FAIL the simulation did not finish"; }
  exit 1
fi
echo "SCAN PASS every chain of $description"
