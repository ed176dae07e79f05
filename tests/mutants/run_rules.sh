#!/usr/bin/env bash
# Proof rules of the mutant proofs, checked on every testbench run
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-build/mutant_rules}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=1.111

case_file=
case_target=
if [ "${1:-}" = "--case" ]; then
  if [ $# -ne 3 ]; then
    echo "usage: $0 [--case SED RTL_FILE]"
    echo "A case breaks a copy of one RTL file, and the workload run must then break a rule."
    exit 2
  fi
  case_file=$2
  case_target=$3
fi

source tests/mutants/bench_rules.sh
rules_tools "PROOF RULES"
rules_rtl "PROOF RULES"

# Run the testbench with the monitor bound into the block
failed=0
bench_rules tests/mutants/proof_rules_monitor.sv "PROOF RULES" 4 || exit 1

# Expect a broken rule from a case and none from the RTL
if [ -n "$case_file" ]; then
  if [ "$broken_runs" -eq 0 ]; then
    echo "FAIL the case broke no rule"
    failed=1
  else
    echo "the case broke a rule, as it must"
  fi
elif [ "$broken_runs" -ne 0 ]; then
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "PROOF RULES FAIL"
  exit 1
fi
echo "PROOF RULES PASS"
