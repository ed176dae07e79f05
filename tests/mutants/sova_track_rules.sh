#!/usr/bin/env bash
# Lane flush rule of the flush tracking proof
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-build/sova_track_rules}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=1.111
here=tests/mutants

case_file=
case_target=
if [ "${1:-}" = "--case" ]; then
  if [ $# -ne 3 ]; then
    echo "usage: $0 [--case SED RTL_FILE]"
    echo "A case breaks a copy of one RTL file, and the length sweep and the workload run must then break the rule."
    exit 2
  fi
  case_file=$2
  case_target=$3
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--case SED RTL_FILE]"
  exit 2
fi

source tests/mutants/bench_rules.sh
rules_tools "SOVA TRACK RULES"
rules_rtl "SOVA TRACK RULES"
retry_control=rtl/ddnp_retry_control.sv
if [ "$case_target" = "$retry_control" ]; then
  retry_control=$broken
fi

failed=0
broken_checks=0

# Sweep every retry length through retry control, at two and three lanes
for lanes in 2 3; do
  echo "sweeping N from 1 to 65535 through retry control with $lanes lanes"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module sova_track_jobs -GLANES=$lanes -Mdir "$build/jobs_$lanes" --build-jobs 2 -o jobs \
      "$kit_cells" rtl/ddnp_clock_gate.sv "$retry_control" "$here/sova_track_jobs.sv" \
      > "$build/jobs_$lanes.build.log" 2>&1; then
    tail -20 "$build/jobs_$lanes.build.log"
    echo "FAIL build of the length sweep"
    failed=1
    continue
  fi
  timeout 600 "$build/jobs_$lanes/jobs" > "$build/jobs_$lanes.log" 2>&1 || true
  grep -m 3 '^FAIL' "$build/jobs_$lanes.log" | sed 's/^/  /' || true
  grep -E '^[0-9]+ lanes: [0-9]+ retries' "$build/jobs_$lanes.log" | sed 's/^/  /' || true
  if grep -qx 'LANE 0 FLUSH PASS' "$build/jobs_$lanes.log"; then
    echo "pass  length sweep, $lanes lanes"
  elif grep -qx 'LANE 0 FLUSH FAIL' "$build/jobs_$lanes.log"; then
    echo "$([ -n "$case_file" ] && echo pass || echo FAIL)  length sweep, $lanes lanes: lane 0 flushes for an accepted N"
    broken_checks=$((broken_checks + 1))
  else
    echo "FAIL  length sweep, $lanes lanes: no verdict, see $build/jobs_$lanes.log"
    failed=1
  fi
done

# Run lane jobs on the lane and on a copy with the mutated survivor unit
if [ -z "$case_file" ]; then
  echo "running lane jobs on the lane and its mutated copy"
  sed -f "$here/sova_track_mutant.sed" rtl/ddnp_lane_sova.sv > "$build/ddnp_lane_sova_mutant.sv"
  sed 's/^module ddnp_lane (/module ddnp_lane_mutant (/; s/^  ddnp_lane_sova u_sova (/  ddnp_lane_sova_mutant u_sova (/' \
    rtl/ddnp_lane.sv > "$build/ddnp_lane_mutant.sv"
  if [ "$(diff rtl/ddnp_lane.sv "$build/ddnp_lane_mutant.sv" | grep -c '^>' || true)" != 2 ]; then
    echo "FAIL the mutated lane copy does not differ from rtl/ddnp_lane.sv in exactly its name and survivor unit"
    failed=1
  elif ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module sova_track_lanes -Mdir "$build/lanes" --build-jobs 2 -o lanes \
      "$kit_cells" rtl/ddnp_clock_gate.sv rtl/ddnp_lane_fetch.sv rtl/ddnp_lane_branch_metric.sv rtl/ddnp_lane_acs.sv \
      rtl/ddnp_lane_sova.sv rtl/ddnp_lane_llr_buffer.sv rtl/ddnp_lane.sv \
      "$build/ddnp_lane_sova_mutant.sv" "$build/ddnp_lane_mutant.sv" "$here/sova_track_lanes.sv" \
      > "$build/lanes.build.log" 2>&1; then
    tail -20 "$build/lanes.build.log"
    echo "FAIL build of the lane jobs"
    failed=1
  else
    timeout 600 "$build/lanes/lanes" > "$build/lanes.log" 2>&1 || true
    grep -E '^(lane|FAIL)' "$build/lanes.log" | sed 's/^/  /' || true
    if grep -qx 'LANE JOBS PASS' "$build/lanes.log"; then
      echo "pass  lane jobs: the mutant shows only in jobs that flush"
    else
      echo "FAIL  lane jobs, see $build/lanes.log"
      failed=1
    fi
  fi
fi

# Run the testbench with the monitor bound into the block
if ! bench_rules "$here/sova_track_rules_monitor.sv" "SOVA TRACK RULES" 2; then
  echo "SOVA TRACK RULES FAIL"
  exit 1
fi

# Expect the case to break the rule in the sweep and in the workload, and the RTL nowhere
if [ -n "$case_file" ]; then
  if [ "$broken_checks" -eq 0 ] || [ "$broken_runs" -eq 0 ]; then
    echo "FAIL the case broke the rule in $broken_checks sweeps and $broken_runs runs, not in both"
    failed=1
  else
    echo "the case broke the rule in the sweep and in the workload, as it must"
  fi
elif [ "$broken_checks" -ne 0 ] || [ "$broken_runs" -ne 0 ]; then
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "SOVA TRACK RULES FAIL"
  exit 1
fi
echo "SOVA TRACK RULES PASS"
