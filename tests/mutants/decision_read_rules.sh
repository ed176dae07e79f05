#!/usr/bin/env bash
# Decision reader rule of the read grant proof, checked on every testbench run
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-build/decision_read_rules}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=1.111
here=tests/mutants

case_file=
case_target=
if [ "${1:-}" = "--case" ]; then
  if [ $# -ne 3 ]; then
    echo "usage: $0 [--case SED RTL_FILE]"
    echo "A case breaks a copy of one RTL file, and the workload run must then break the rule."
    exit 2
  fi
  case_file=$2
  case_target=$3
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--case SED RTL_FILE]"
  exit 2
fi

source tests/mutants/bench_rules.sh
rules_tools "DECISION READ RULES"
rules_rtl "DECISION READ RULES"

# Run the testbench with the monitor bound into the block
failed=0
if ! bench_rules "$here/decision_read_rules_monitor.sv" "DECISION READ RULES" 2; then
  echo "DECISION READ RULES FAIL"
  exit 1
fi

# Expect the case to break the rule in the workload, and the RTL in no run
if [ -n "$case_file" ]; then
  if [ "$broken_runs" -eq 0 ]; then
    echo "FAIL the case broke no rule"
    failed=1
  else
    echo "the case broke the rule, as it must"
  fi
elif [ "$broken_runs" -ne 0 ]; then
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "DECISION READ RULES FAIL"
  exit 1
fi
echo "DECISION READ RULES PASS"
