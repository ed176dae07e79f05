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

# Take the RTL, with one file broken by the case if one is given
mkdir -p "$build"
rtl=(rtl/*.sv)
if [ -n "$case_file" ]; then
  broken=$build/$(basename "$case_target")
  sed -f "$case_file" "$case_target" > "$broken"
  if cmp -s "$case_target" "$broken"; then
    echo "FAIL $case_file changed nothing in $case_target"
    exit 1
  fi
  rtl=("${rtl[@]/$case_target/$broken}")
  echo "case: $(basename "$case_file") on $case_target"
fi

# Build the testbench with the monitor bound into the block
echo "building the testbench with the proof rules in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module vardar_ddnp_tb -Mdir "$build/obj" --build-jobs 4 -o vardar_ddnp_tb \
    model/ddnp_model_pkg.sv "${rtl[@]}" models/*.sv "$kit_cells" \
    tb/ddnp_tb_pkg.sv tb/ddnp_tb_bus.sv tb/vardar_ddnp_tb.sv tests/mutants/proof_rules_monitor.sv \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL build"
  exit 1
fi

# Run the testbench's own runs, or the workload alone for a case
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ -n "$case_file" ]; then
  runs=("+test=workload +seed=1")
fi

failed=0
broken_runs=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '_-').log"
  # Go on past a broken rule, so that the run still reaches its summary
  timeout 120 "$build/obj/vardar_ddnp_tb" $entry +period_ns=$period_ns +verilator+error+limit+1000000 \
    > "$log" 2>&1 || true
  summary=$(grep -m1 '^PROOF RULES' "$log" || true)
  broken=$(grep -c 'proof rule:' "$log" || true)
  if [ -z "$summary" ]; then
    printf "FAIL  %-28s no summary of the rules, see %s\n" "$name" "$log"
    failed=1
  elif [ "$broken" -ne 0 ]; then
    printf "%-5s %-28s %s\n" "$([ -n "$case_file" ] && echo pass || echo FAIL)" "$name" "${summary#PROOF RULES }"
    grep -m3 'proof rule:' "$log" | sed 's/^/      /'
    broken_runs=$((broken_runs + 1))
  elif [ -z "$case_file" ] && grep -qx 'BENCH PASS' "$log"; then
    printf "pass  %-28s %s\n" "$name" "${summary#PROOF RULES }"
  else
    printf "FAIL  %-28s %s\n" "$name" "${summary#PROOF RULES }"
    failed=1
  fi
done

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
