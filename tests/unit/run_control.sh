#!/bin/bash
# Control unit testbenches

set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit}
jobs=${JOBS:-2}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
failed=0

# Build and run one testbench
run() {
  local top=$1
  shift
  local dir=$build/$top${LABEL:-}
  echo "== $top ${LABEL:-} : building"
  rm -rf "$dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      -j "$jobs" --top-module "$top" -Mdir "$dir" "$@" rtl/ddnp_clock_gate.sv "$cells" \
      > "$dir.build.log" 2>&1; then
    echo "== $top ${LABEL:-} : BUILD FAILED (see $dir.build.log)"
    failed=1
    return
  fi
  echo "== $top ${LABEL:-} : running"
  "$dir/V$top" | tee "$dir.log"
  if grep -q "^TEST PASS" "$dir.log" && ! grep -q "^ERROR\|^TEST FAIL" "$dir.log"; then
    echo "== $top ${LABEL:-} : passed"
  else
    echo "== $top ${LABEL:-} : FAILED"
    failed=1
  fi
}

mkdir -p "$build"

# Packet decoder
LABEL="" run ddnp_packet_decoder_tb tests/unit/ddnp_packet_decoder_tb.sv rtl/ddnp_packet_decoder.sv

# Retry control and LLR output at every lane count
for lanes in 1 2 3; do
  LABEL="_lanes$lanes" run ddnp_retry_control_tb -GLANES=$lanes tests/unit/ddnp_retry_control_tb.sv rtl/ddnp_retry_control.sv
  LABEL="_lanes$lanes" run ddnp_llr_output_tb -GLANES=$lanes tests/unit/ddnp_llr_output_tb.sv rtl/ddnp_llr_output.sv
done

if [ $failed -ne 0 ]; then
  echo "control unit tests: FAIL"
  exit 1
fi
echo "control unit tests: PASS"
