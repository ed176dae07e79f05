#!/usr/bin/env bash
# Proofs of the sample memory's surviving mutants
set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=${RTL:-rtl}
build=${BUILD:-build/mutants}
here=tests/mutants

case_file=
if [ "${1:-}" = "--case" ]; then
  case_file=$2
  shift 2
fi
if [ $# -eq 0 ]; then
  echo "usage: $0 [--case SED] sample_write|route_reset ..."
  echo "A case breaks the harness with a sed script, and the proof must then end in a counterexample."
  exit 2
fi

# Give each proof its units and the tops that the harness instantiates
units_sample_write="ddnp_clock_gate ddnp_secded_encode ddnp_secded_decode ddnp_sram_2048x39 ddnp_capture
  ddnp_sample_memory"
tops_sample_write="ddnp_sample_memory ddnp_sample_memory_mutant ddnp_capture"
units_route_reset="ddnp_clock_gate ddnp_secded_decode ddnp_sram_2048x39 ddnp_sample_memory ddnp_retrainer_fetch"
tops_route_reset="ddnp_sample_memory ddnp_sample_memory_mutant ddnp_retrainer_fetch"

failed=0
for proof in "$@"; do
  units_name=units_$proof
  tops_name=tops_$proof
  if [ -z "${!units_name:-}" ]; then
    echo "FAIL no proof named $proof"
    failed=1
    continue
  fi
  name=$proof
  if [ -n "$case_file" ]; then
    name=$(basename "$case_file" .sed)
  fi
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"

  # Mutate a copy of the sample memory, which must change the module name and one line
  sed -f "$here/${proof}_mutant.sed" "$rtl/ddnp_sample_memory.sv" > "$work/ddnp_sample_memory_mutant.sv"
  changed=$(diff "$rtl/ddnp_sample_memory.sv" "$work/ddnp_sample_memory_mutant.sv" | grep -c '^>' || true)
  if [ "$changed" != 2 ]; then
    echo "FAIL $name: $here/${proof}_mutant.sed changed $changed lines of $rtl/ddnp_sample_memory.sv, not 2"
    failed=1
    continue
  fi
  echo "$name: mutant is $(diff "$rtl/ddnp_sample_memory.sv" "$work/ddnp_sample_memory_mutant.sv" | sed -n '$s/^> *//p')"

  # Take the harness, broken by the case if one is given
  cp "$here/${proof}_proof.sv" "$work/"
  if [ -n "$case_file" ]; then
    sed -f "$case_file" "$here/${proof}_proof.sv" > "$work/${proof}_proof.sv"
    if cmp -s "$here/${proof}_proof.sv" "$work/${proof}_proof.sv"; then
      echo "FAIL $name: $case_file changed nothing in the harness"
      failed=1
      continue
    fi
  fi

  # Write the proof job
  sources=""
  for unit in ${!units_name}; do
    sources+="$unit.sv "
  done
  tops=""
  for top in ${!tops_name}; do
    tops+="--top $top "
  done
  {
    printf '[options]\nmode prove\ndepth 6\n\n[engines]\nsmtbmc yices\n\n[script]\n'
    echo "read_verilog -sv -formal icg_cell_model.sv sram_watch_model.sv"
    echo "read_slang --ignore-assertions ${sources}ddnp_sample_memory_mutant.sv $tops"
    echo "read_verilog -sv -formal ${proof}_proof.sv"
    echo "hierarchy -top ${proof}_proof"
    echo "proc"
    echo "memory_map"
    echo "flatten"
    echo "script ${proof}_ties.ys"
    echo "opt_clean"
    echo "formalff -declockgate"
    echo "prep -top ${proof}_proof"
    echo "check -assert"
    printf '\n[files]\n'
    for unit in ${!units_name}; do
      realpath "$rtl/$unit.sv"
    done
    realpath "$work/ddnp_sample_memory_mutant.sv" "$work/${proof}_proof.sv" "$here/${proof}_ties.ys" \
      tests/formal/icg_cell_model.sv "$here/sram_watch_model.sv"
  } > "$work/$proof.sby"

  # Run it, and read its verdict
  echo "$name: proving, log in $work/$proof.log"
  start=$(date +%s)
  sby -f "$work/$proof.sby" > "$work/$proof.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  verdict=$(cut -d' ' -f1 "$work/$proof/status" 2>/dev/null || echo ERROR)
  grep -E 'summary: +(failed assertion|successful|engine_0 .* returned)' "$work/$proof.log" | sed 's/^.*summary: */  /' || true

  if [ -z "$case_file" ] && [ "$verdict" = PASS ]; then
    echo "pass  $name: proved equal in $seconds s"
  elif [ -n "$case_file" ] && [ "$verdict" = FAIL ] && grep -q 'counterexample trace \[basecase\]' "$work/$proof.log"; then
    echo "pass  $name: counterexample as expected, in $seconds s, trace in $work/$proof/engine_0/trace.vcd"
  else
    echo "FAIL  $name: proof ended $verdict after $seconds s"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
echo "MUTANT PROOFS PASS"
