#!/usr/bin/env bash
# Decision read grant proof
set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=${RTL:-rtl}
build=${BUILD:-build/mutants}
depth=${DEPTH:-2}
case_depth=${CASE_DEPTH:-6}
time_limit=${TIME_LIMIT:-600}
here=tests/mutants

case_file=
if [ "${1:-}" = "--case" ]; then
  if [ $# -ne 2 ]; then
    echo "usage: $0 [--case SED]"
    echo "A case changes the harness or the mutated copy with a sed script, and a bounded check from"
    echo "reset must then end in a counterexample."
    exit 2
  fi
  case_file=$2
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--case SED]"
  exit 2
fi

# Stop on a missing tool or file, because a proof that did not run proves nothing
for tool in sby yosys yosys-smtbmc yices-smt2 timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool is not installed, so nothing was proved"
    echo "MUTANT PROOFS FAIL"
    exit 1
  fi
done
for file in "$rtl/ddnp_decision_memory.sv" "$here/decision_read_proof.sv" "$here/decision_read_ties.ys" \
    "$here/decision_read_mutant.sed" "$here/sram_watch_model.sv" tests/formal/icg_cell_model.sv ${case_file:+"$case_file"}; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file is missing, so nothing was proved"
    echo "MUTANT PROOFS FAIL"
    exit 1
  fi
done

name=decision_read
if [ -n "$case_file" ]; then
  name=$(basename "$case_file" .sed)
fi
work=$build/$name
rm -rf "$work"
mkdir -p "$work"

# Mutate a copy of the decision memory, which must change the module name and one line
sed -f "$here/decision_read_mutant.sed" "$rtl/ddnp_decision_memory.sv" > "$work/ddnp_decision_memory_mutant.sv"
changed=$(diff "$rtl/ddnp_decision_memory.sv" "$work/ddnp_decision_memory_mutant.sv" | grep -c '^>' || true)
if [ "$changed" != 2 ]; then
  echo "FAIL $name: $here/decision_read_mutant.sed changed $changed lines of $rtl/ddnp_decision_memory.sv, not 2"
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
echo "$name: mutant is $(diff "$rtl/ddnp_decision_memory.sv" "$work/ddnp_decision_memory_mutant.sv" | sed -n '$s/^> *//p')"

# Apply the case to the harness and the mutated copy, and require a change in one of them
cp "$here/decision_read_proof.sv" "$work/"
if [ -n "$case_file" ]; then
  for file in decision_read_proof.sv ddnp_decision_memory_mutant.sv; do
    sed -f "$case_file" "$work/$file" > "$work/$file.case"
    if ! cmp -s "$work/$file" "$work/$file.case"; then
      echo "$name: case changes $file: $(diff "$work/$file" "$work/$file.case" | grep '^[<>]' | sed 's/^\([<>]\) */\1 /' | paste -sd' ')"
    fi
    mv "$work/$file.case" "$work/$file"
  done
  if cmp -s "$here/decision_read_proof.sv" "$work/decision_read_proof.sv" \
     && diff -q <(sed -f "$here/decision_read_mutant.sed" "$rtl/ddnp_decision_memory.sv") "$work/ddnp_decision_memory_mutant.sv" > /dev/null; then
    echo "FAIL $name: $case_file changed nothing"
    echo "MUTANT PROOFS FAIL"
    exit 1
  fi
fi

# Write the proof job, or a bounded check from reset for a case
units="ddnp_clock_gate ddnp_secded_encode ddnp_secded_decode ddnp_sram_2048x39 ddnp_decision_memory"
sources=""
for unit in $units; do
  sources+="$unit.sv "
done
if [ -n "$case_file" ]; then
  mode=bmc
  job_depth=$case_depth
else
  mode=prove
  job_depth=$depth
fi
{
  printf '[options]\nmode %s\ndepth %s\n\n[engines]\nsmtbmc yices\n\n[script]\n' "$mode" "$job_depth"
  echo "read_verilog -sv -formal icg_cell_model.sv sram_watch_model.sv"
  echo "read_slang ${sources}ddnp_decision_memory_mutant.sv --top ddnp_decision_memory --top ddnp_decision_memory_mutant"
  echo "read_verilog -sv -formal decision_read_proof.sv"
  echo "hierarchy -top decision_read_proof"
  echo "proc"
  echo "memory_map"
  echo "flatten"
  echo "script decision_read_ties.ys"
  echo "opt_clean"
  echo "formalff -declockgate"
  echo "prep -top decision_read_proof"
  echo "check -assert"
  printf '\n[files]\n'
  for unit in $units; do
    realpath "$rtl/$unit.sv"
  done
  realpath "$work/ddnp_decision_memory_mutant.sv" "$work/decision_read_proof.sv" "$here/decision_read_ties.ys" \
    tests/formal/icg_cell_model.sv "$here/sram_watch_model.sv"
} > "$work/$name.sby"

# Run it under the time limit, and read its verdict
echo "$name: $([ "$mode" = prove ] && echo "proving by k-induction, depth $depth" || echo "checking $case_depth steps from reset"), log in $work/$name.log"
start=$(date +%s)
status=0
timeout "$time_limit" sby -f "$work/$name.sby" > "$work/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(cut -d' ' -f1 "$work/$name/status" 2>/dev/null || echo ERROR)
if [ "$status" = 124 ]; then
  verdict=TIMEOUT
fi
grep -E 'summary: +(failed assertion|successful|engine_0 .* returned)' "$work/$name.log" | sed 's/^.*summary: */  /' || true

# Name the first failed assertion by its source line
failed_line=$(grep -oE 'Assert failed in decision_read_proof: [^ ]*decision_read_proof\.sv:[0-9]+' "$work/$name.log" | head -1 | grep -oE '[0-9]+$' || true)
if [ -n "$failed_line" ]; then
  echo "  failed: decision_read_proof.sv:$failed_line: $(sed -n "${failed_line}p" "$work/decision_read_proof.sv" | sed 's/^ *//')"
fi

failed=0
if [ -z "$case_file" ] && [ "$verdict" = PASS ] && grep -q 'successful proof by k-induction' "$work/$name.log"; then
  echo "pass  $name: proved equal at the decision memory's ports in $seconds s"
elif [ -n "$case_file" ] && [ "$verdict" = FAIL ] && [ -n "$failed_line" ] && [ -f "$work/$name/engine_0/trace.vcd" ]; then
  echo "pass  $name: counterexample as expected, in $seconds s, trace in $work/$name/engine_0/trace.vcd"
  python3 "$here/decision_read_trace.py" "$work/$name/engine_0/trace.vcd" || failed=1
else
  echo "FAIL  $name: proof ended $verdict after $seconds s"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
echo "MUTANT PROOFS PASS"
