#!/usr/bin/env bash
# Memory, capture and pass-through unit tests
set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=${RTL:-rtl}
build=${BUILD:-build/unit/memory}
jobs=${JOBS:-2}
kit_seq=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# Silence the kit cell library, which is not ours to lint
printf '`verilator_config\nlint_off -file "*/asap7sc7p5t_*"\n' > "$build/kit.vlt"

units="$rtl/ddnp_clock_gate.sv $rtl/ddnp_secded_encode.sv $rtl/ddnp_secded_decode.sv
  $rtl/ddnp_sram_2048x39.sv $rtl/ddnp_capture.sv $rtl/ddnp_sample_memory.sv
  $rtl/ddnp_decision_memory.sv $rtl/ddnp_passthrough.sv models/fakeram7_2048x39.sv"

# Lint every unit, and the sample memory at each lane count
lint() {
  echo "lint: $*"
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$@" \
    "$build/kit.vlt" $units -v "$kit_seq"
}
for top in ddnp_secded_encode ddnp_secded_decode ddnp_sram_2048x39 ddnp_capture \
           ddnp_decision_memory ddnp_passthrough; do
  lint --top-module "$top"
done
for lanes in 1 2 3; do
  lint --top-module ddnp_sample_memory -GLANES=$lanes
done

# Build and run one testbench, failing on its exit code or a missing PASS line
failed=0
run() {
  local name=$1
  shift
  echo "build: $name"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-SPECIFYIGN \
    --top-module "${name}_tb" -Mdir "$build/$name" -o "$name" \
    "tests/unit/${name}_tb.sv" "$@" > "$build/$name.build.log" 2>&1 \
    || { echo "FAIL $name: build, see $build/$name.build.log"; failed=1; return; }
  echo "run: $name"
  local status=0
  "$build/$name/$name" 2>&1 | tee "$build/$name.log" | grep -v '^- ' || status=$?
  if [ "$status" -ne 0 ] || ! grep -q "^PASS ${name//_/ }" "$build/$name.log"; then
    echo "FAIL $name"
    failed=1
  fi
}

run secded $rtl/ddnp_secded_encode.sv $rtl/ddnp_secded_decode.sv
run capture $rtl/ddnp_capture.sv $rtl/ddnp_secded_encode.sv $rtl/ddnp_clock_gate.sv -v "$kit_seq"
run decision_memory $rtl/ddnp_decision_memory.sv $rtl/ddnp_sram_2048x39.sv \
  models/fakeram7_2048x39.sv $rtl/ddnp_secded_encode.sv $rtl/ddnp_secded_decode.sv \
  $rtl/ddnp_clock_gate.sv -v "$kit_seq"
run sample_memory $rtl/ddnp_sample_memory.sv $rtl/ddnp_sram_2048x39.sv \
  models/fakeram7_2048x39.sv $rtl/ddnp_secded_decode.sv $rtl/ddnp_clock_gate.sv -v "$kit_seq"
run passthrough $rtl/ddnp_passthrough.sv $rtl/ddnp_reset_sync.sv

if [ "$failed" -ne 0 ]; then
  echo "MEMORY TESTS FAIL"
  exit 1
fi
echo "MEMORY TESTS PASS"
