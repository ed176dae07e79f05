#!/usr/bin/env bash
# Detector lane unit test
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/unit/lane}
seeds=${SEEDS:-"1 2 3"}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=(rtl/ddnp_clock_gate.sv rtl/ddnp_lane_fetch.sv rtl/ddnp_lane_branch_metric.sv rtl/ddnp_lane_acs.sv
     rtl/ddnp_lane_sova.sv rtl/ddnp_lane_llr_buffer.sv rtl/ddnp_lane.sv)
mkdir -p "$build"

# Keep warnings of the kit cell models out of the lint
cat > "$build/kit.vlt" <<VLT
\`verilator_config
lint_off -file "$cells"
VLT

echo "lint: ddnp_lane"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timing --top-module ddnp_lane \
  "$build/kit.vlt" "$cells" "${rtl[@]}"

echo "build: ddnp_lane_tb in $build"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module ddnp_lane_tb -Mdir "$build/obj" -o ddnp_lane_tb \
  "$build/kit.vlt" "$cells" "${rtl[@]}" model/ddnp_model_pkg.sv tests/unit/ddnp_lane_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "FAIL: the testbench does not build"; exit 1; }

passed=0
failed=0
for seed in $seeds; do
  echo "run: seed $seed"
  "$build/obj/ddnp_lane_tb" "+seed=$seed" | tee "$build/run_$seed.log"
  if grep -qx "BENCH PASS" "$build/run_$seed.log" && ! grep -q "BENCH FAIL" "$build/run_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "lane: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
