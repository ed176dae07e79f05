#!/usr/bin/env bash
# Retrainer and parameter store unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
threads=${THREADS:-2}
seeds=${SEEDS:-"1 2"}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# Build one testbench
build_bench() {
  local top=$1
  shift
  echo "building $top"
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$top" -Mdir "$build/$top" \
    "$root/model/ddnp_model_pkg.sv" "$@" -v "$cells" > "$build/$top.build.log" 2>&1 \
    || { echo "FAIL: $top does not build, see $build/$top.build.log"; exit 1; }
}

build_bench ddnp_retrainer_tb \
  "$root"/rtl/ddnp_clock_gate.sv \
  "$root"/rtl/ddnp_regfile_32x46.sv \
  "$root"/models/fakeregfile_32x46.sv \
  "$root"/rtl/ddnp_retrainer_lfsr.sv \
  "$root"/rtl/ddnp_retrainer_fetch.sv \
  "$root"/rtl/ddnp_retrainer_error.sv \
  "$root"/rtl/ddnp_retrainer_update.sv \
  "$root"/rtl/ddnp_retrainer.sv \
  "$root"/tests/unit/ddnp_retrainer_tb.sv

build_bench ddnp_parameter_store_tb \
  "$root"/rtl/ddnp_clock_gate.sv \
  "$root"/rtl/ddnp_parameter_store.sv \
  "$root"/tests/unit/ddnp_parameter_store_tb.sv

# Run every bench with each seed
status=0
for top in ddnp_retrainer_tb ddnp_parameter_store_tb; do
  for seed in $seeds; do
    log=$build/$top.seed$seed.log
    echo "running $top seed $seed"
    "$build/$top/V$top" +seed="$seed" | tee "$log" | grep -E '^(case|load|FIGURE|BENCH)' || true
    if ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; then
      echo "FAIL: $top seed $seed"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "PASS: retrainer unit tests"
fi
exit $status
