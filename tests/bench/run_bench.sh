#!/bin/bash
# Build the top-level testbench and run its tests
#
# Usage: tests/bench/run_bench.sh [TEST[,TEST...] [SEEDS]]
# With no argument every run below is made. TEST alone makes that test's own run, and
# SEEDS runs it that many times with seeds 101, 102 and so on. BENCH_LANES builds the
# bench and the block with that many lanes instead of two.

set -u
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench}
lanes=${BENCH_LANES:-2}
simulator=verilator
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=1.111

# Runs and their seeds, as the bench configuration lists them
runs=(
  "+test=workload +seed=1"
  "+test=idle +seed=2"
  "+test=capture +seed=3"
  "+test=backpressure +seed=4"
  "+test=commands +seed=5"
  "+test=reset_compute +seed=6"
  "+test=reset_fabric +seed=7"
  "+test=ecc +seed=8"
  "+test=lengths +seed=9"
  "+test=convergence +seed=10"
  "+test=abort +seed=11"
  "+test=reset_edges +seed=12"
)

# Pick some tests, or each of them over many seeds
if [ $# -ge 1 ]; then
  selected=()
  for test in ${1//,/ }; do
    found=0
    for entry in "${runs[@]}"; do
      case "$entry" in "+test=$test "*) selected+=("$entry"); found=1 ;; esac
    done
    if [ $found -eq 0 ]; then
      echo "FAIL no test named $test"
      exit 1
    fi
  done
  if [ $# -ge 2 ]; then
    selected=()
    for test in ${1//,/ }; do
      for ((i = 1; i <= $2; i++)); do
        selected+=("+test=$test +seed=$((100 + i))")
      done
    done
  fi
  runs=("${selected[@]}")
fi

# The sign-off bench may not override the block's parameters, so another lane count builds
# a copy of the top whose instance takes the bench's own LANES
echo "building the bench in $build with $lanes lanes"
mkdir -p "$build"
top=tb/vardar_ddnp_tb.sv
if [ "$lanes" != 2 ]; then
  top="$build/vardar_ddnp_tb.sv"
  sed 's/^  vardar_ddnp dut ($/  vardar_ddnp #(.LANES(LANES)) dut (/' tb/vardar_ddnp_tb.sv > "$top"
  if [ "$(grep -c 'vardar_ddnp #(.LANES(LANES)) dut (' "$top")" != 1 ]; then
    echo "FAIL no single instance of the block in tb/vardar_ddnp_tb.sv to give $lanes lanes"
    exit 1
  fi
fi

# Sources in compile order
files=(model/ddnp_model_pkg.sv rtl/*.sv models/*.sv "$kit_cells" tb/ddnp_tb_pkg.sv tb/ddnp_tb_bus.sv "$top")

# Build once
build_start=$(date +%s.%N)
if ! $simulator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module vardar_ddnp_tb -GLANES="$lanes" -Mdir "$build/obj" --build-jobs 3 -o vardar_ddnp_tb \
    "${files[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "FAIL build"
  exit 1
fi
echo "built in $(echo "$(date +%s.%N) - $build_start" | bc) s"

# Run each test
failures=0
total=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '_-').log"
  start=$(date +%s.%N)
  # Let a run go on past its first $error, so that every miss is listed
  timeout 120 "$build/obj/vardar_ddnp_tb" $entry +period_ns=$period_ns +verilator+error+limit+50 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # The simulator reports after $finish, so take the last line of the bench's own
  last=$(grep -v -E '^- |^FIGURE ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|^%(Error|Fatal)" "$log"; then
    printf "pass  %-32s %6.2f s\n" "$name" "$seconds"
  else
    printf "FAIL  %-32s %6.2f s  (%s)\n" "$name" "$seconds" "$(grep -m1 -E 'ERROR|BENCH FAIL|Error' "$log" || echo "$last")"
    failures=$((failures + 1))
  fi
  grep -h "^FIGURE" "$log" || true
done

printf "total run time %.2f s, %d of %d runs failed\n" "$total" "$failures" "${#runs[@]}"
[ "$failures" -eq 0 ]
