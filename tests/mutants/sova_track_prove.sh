#!/usr/bin/env bash
# Flush tracking proof of lane 0's survivor unit
set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=${RTL:-rtl}
build=${BUILD:-build/mutants}
depth=${DEPTH:-3}
case_depth=${CASE_DEPTH:-24}
time_limit=${TIME_LIMIT:-1800}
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

# Stop on a missing tool, because a proof that did not run proves nothing
for tool in sby yosys yosys-smtbmc yices-smt2 timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool is not installed, so nothing was proved"
    echo "MUTANT PROOFS FAIL"
    exit 1
  fi
done

name=sova_track
if [ -n "$case_file" ]; then
  name=$(basename "$case_file" .sed)
fi
work=$build/$name
rm -rf "$work"
mkdir -p "$work"

# Mutate a copy of the survivor unit, which must change the module name and one line
sed -f "$here/sova_track_mutant.sed" "$rtl/ddnp_lane_sova.sv" > "$work/ddnp_lane_sova_mutant.sv"
changed=$(diff "$rtl/ddnp_lane_sova.sv" "$work/ddnp_lane_sova_mutant.sv" | grep -c '^>' || true)
if [ "$changed" != 2 ]; then
  echo "FAIL $name: $here/sova_track_mutant.sed changed $changed lines of $rtl/ddnp_lane_sova.sv, not 2"
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
echo "$name: mutant is $(diff "$rtl/ddnp_lane_sova.sv" "$work/ddnp_lane_sova_mutant.sv" | sed -n '$s/^> *//p')"

# Apply the case to the harness and the mutated copy, and require a change in one of them
cp "$here/sova_track_proof.sv" "$work/"
if [ -n "$case_file" ]; then
  for file in sova_track_proof.sv ddnp_lane_sova_mutant.sv; do
    sed -f "$case_file" "$work/$file" > "$work/$file.case"
    if ! cmp -s "$work/$file" "$work/$file.case"; then
      echo "$name: case changes $file: $(diff "$work/$file" "$work/$file.case" | grep '^[<>]' | sed 's/^\([<>]\) */\1 /' | paste -sd' ')"
    fi
    mv "$work/$file.case" "$work/$file"
  done
  if cmp -s "$here/sova_track_proof.sv" "$work/sova_track_proof.sv" \
     && diff -q <(sed -f "$here/sova_track_mutant.sed" "$rtl/ddnp_lane_sova.sv") "$work/ddnp_lane_sova_mutant.sv" > /dev/null; then
    echo "FAIL $name: $case_file changed nothing"
    echo "MUTANT PROOFS FAIL"
    exit 1
  fi
fi

# Write the proof job, or a bounded check from reset for a case
units="ddnp_clock_gate ddnp_lane_fetch ddnp_lane_branch_metric ddnp_lane_acs ddnp_lane_sova ddnp_lane_llr_buffer ddnp_lane"
sources=""
for unit in $units; do
  sources+="$unit.sv "
done
# Start a case from zero power-up contents, so that the two survivor units stay merged
# until they part. With free contents the bounded check takes minutes for each step.
if [ -n "$case_file" ]; then
  mode=bmc
  job_depth=$case_depth
  engine="abc bmc3"
  start_state="setundef -zero -init"
else
  mode=prove
  job_depth=$depth
  engine="smtbmc yices"
  start_state=
fi
{
  printf '[options]\nmode %s\ndepth %s\n\n[engines]\n%s\n\n[script]\n' "$mode" "$job_depth" "$engine"
  echo "read_verilog -sv -formal icg_cell_model.sv"
  echo "read_slang ${sources}ddnp_lane_sova_mutant.sv sova_track_proof.sv --top sova_track_proof"
  echo "hierarchy -top sova_track_proof"
  echo "proc"
  echo "memory_map"
  echo "flatten"
  echo "script sova_track_ties.ys"
  echo "opt_clean"
  echo "formalff -declockgate"
  echo "prep -top sova_track_proof"
  echo "$start_state"
  echo "check -assert"
  echo "select -assert-none t:\$mul"
  printf '\n[files]\n'
  for unit in $units; do
    realpath "$rtl/$unit.sv"
  done
  realpath "$work/ddnp_lane_sova_mutant.sv" "$work/sova_track_proof.sv" "$here/sova_track_ties.ys" \
    tests/formal/icg_cell_model.sv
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
failed_line=$(grep -oE 'Assert failed in sova_track_proof: [^ ]*sova_track_proof\.sv:[0-9]+' "$work/$name.log" | head -1 | grep -oE '[0-9]+$' || true)
if [ -n "$failed_line" ]; then
  echo "  failed: sova_track_proof.sv:$failed_line: $(sed -n "${failed_line}p" "$work/sova_track_proof.sv" | sed 's/^ *//')"
fi

failed=0
if [ -z "$case_file" ] && [ "$verdict" = PASS ] && grep -q 'successful proof by k-induction' "$work/$name.log"; then
  echo "pass  $name: proved equal at the survivor unit's outputs in $seconds s"
elif [ -n "$case_file" ] && [ "$verdict" = FAIL ] && [ -n "$failed_line" ] && [ -f "$work/$name/engine_0/trace.vcd" ]; then
  echo "pass  $name: counterexample as expected, in $seconds s, trace in $work/$name/engine_0/trace.vcd"
  python3 "$here/sova_track_trace.py" "$work/$name/engine_0/trace.vcd"
else
  echo "FAIL  $name: proof ended $verdict after $seconds s"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
echo "MUTANT PROOFS PASS"
