#!/usr/bin/env bash
# Release 2.0 units against release 1.3
set -uo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/review}
released_commit=${RELEASED_COMMIT:-b5a8837}
seeds=${SEEDS:-"1 2 3"}
jobs=${JOBS:-2}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fault=""
fault_unit=""

usage() {
  echo "usage: $0 [--fault SED_FILE UNIT] [UNIT ...]"
  echo "units: branch_metric packet_decoder retry_control sova"
  exit 2
}

# Read the options
units=()
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) [ $# -ge 3 ] || usage; fault=$2; fault_unit=$3; shift 3 ;;
    -h|--help) usage ;;
    *) units+=("$1"); shift ;;
  esac
done
if [ -n "$fault" ]; then
  units=("$fault_unit")
  [ -f "$fault" ] || { echo "FAIL: no fault file $fault"; exit 1; }
fi
[ ${#units[@]} -gt 0 ] || units=(branch_metric packet_decoder retry_control sova)

# Source file, module, testbench and lane counts of each unit
declare -A unit_file=(
  [branch_metric]=ddnp_lane_branch_metric
  [packet_decoder]=ddnp_packet_decoder
  [retry_control]=ddnp_retry_control
  [sova]=ddnp_lane_sova
)
declare -A unit_lanes=([retry_control]="1 2 3")

if [ ! -f "$cells" ]; then
  echo "FAIL: no cell models at $cells"
  exit 1
fi

# Build and run one comparison: unit, label, extra build options
compare() {
  local unit=$1
  local label=$2
  shift 2
  local module=${unit_file[$unit]}
  local work=$build/${fault:+fault_}$label
  rm -rf "$work"
  mkdir -p "$work"

  # Take release 1.3's unit under a name of its own
  echo "$label: release unit from $released_commit"
  if ! git show "$released_commit:rtl/$module.sv" > "$work/released.sv"; then
    echo "$label: no $module at $released_commit"
    return 2
  fi
  sed -i "s/^module $module\b/module ${module}_r13/" "$work/released.sv"
  if ! grep -q "^module ${module}_r13\b" "$work/released.sv"; then
    echo "$label: the release unit was not renamed"
    return 2
  fi

  # Take the changed unit, with the planted fault if one is given
  cp "rtl/$module.sv" "$work/changed.sv"
  if [ -n "$fault" ]; then
    echo "$label: planting $fault"
    sed -i -f "$fault" "$work/changed.sv"
    if cmp -s "rtl/$module.sv" "$work/changed.sv"; then
      echo "$label: $fault changed nothing"
      return 2
    fi
  fi

  # Build the testbench
  echo "$label: building in $work"
  printf '`verilator_config\nlint_off -file "%s"\n' "$cells" > "$work/kit.vlt"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps --x-initial unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --top-module "${unit}_compare_tb" -Mdir "$work/obj" -o compare "$@" \
      "$work/kit.vlt" "$cells" rtl/ddnp_clock_gate.sv "$work/released.sv" "$work/changed.sv" \
      "tests/review/${unit}_compare_tb.sv" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "$label: the testbench does not build"
    return 2
  fi

  # Run every seed from random register contents
  # A run that ends without its verdict line counts as broken, never as a caught fault.
  local failed=0
  local broken=0
  for seed in $seeds; do
    echo "$label: seed $seed"
    "$work/obj/compare" "+seed=$seed" +verilator+rand+reset+2 "+verilator+seed+$seed" \
      > "$work/run_$seed.log" 2>&1
    grep -E "^(compare: .*[0-9]|MISMATCH|COMPARE)" "$work/run_$seed.log" | head -12
    if grep -q "^MISMATCH" "$work/run_$seed.log" && grep -q "^COMPARE FAIL" "$work/run_$seed.log"; then
      failed=$((failed + 1))
    elif ! grep -qx "COMPARE PASS" "$work/run_$seed.log"; then
      broken=$((broken + 1))
    fi
  done
  if [ $broken -ne 0 ]; then
    echo "$label: $broken runs ended without a mismatch or a pass"
    return 2
  fi
  [ $failed -eq 0 ] || return 1
}

passed=0
failed=0
start=$(date +%s)
for unit in "${units[@]}"; do
  [ -n "${unit_file[$unit]:-}" ] || usage
  lane_counts=${unit_lanes[$unit]:-""}
  unit_failed=0
  unit_broken=0
  labels=("$unit")
  [ -z "$lane_counts" ] || labels=()
  for lanes in $lane_counts; do
    labels+=("${unit}_lanes$lanes")
  done
  for label in "${labels[@]}"; do
    options=()
    [ "$label" = "$unit" ] || options=(-GLANES=${label##*_lanes})
    compare "$unit" "$label" "${options[@]}"
    case $? in
      0) ;;
      1) unit_failed=1 ;;
      *) unit_broken=1 ;;
    esac
  done

  # A clean unit must pass every seed, and a planted fault must fail one
  if [ $unit_broken -ne 0 ]; then
    echo "FAIL $unit: a comparison could not run, see $build"
    failed=$((failed + 1))
  elif [ -z "$fault" ]; then
    if [ $unit_failed -eq 0 ]; then
      echo "PASS $unit: equal to release 1.3 at the ports"
      passed=$((passed + 1))
    else
      echo "FAIL $unit: differs from release 1.3, see $build/$unit*"
      failed=$((failed + 1))
    fi
  else
    if [ $unit_failed -ne 0 ]; then
      echo "PASS $unit: $fault was caught"
      passed=$((passed + 1))
    else
      echo "FAIL $unit: $fault passed every seed"
      failed=$((failed + 1))
    fi
  fi
done

echo "review: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
