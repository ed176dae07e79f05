#!/usr/bin/env bash
# Branch metric equivalence against release 1.3
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
build=${BUILD:-$root/build/formal/branch_metric}
reference=${REFERENCE:-b5a8837}
branches=${BRANCHES:-"0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15"}
jobs=${JOBS:-2}
limit=${PROOF_TIMEOUT:-600}

# Read the options
case_file=
lemma_case=
case "${1:-}" in
  --case)
    case_file=$(realpath "${2:-}")
    shift 2
    ;;
  --lemma-case)
    lemma_case=$(realpath "${2:-}")
    shift 2
    ;;
esac
if [ $# -ne 0 ]; then
  echo "usage: $0 [--case SED | --lemma-case SED]"
  exit 2
fi
for tool in git sby yosys yosys-smtbmc yices-smt2 yosys-config g++ timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool is not installed, so nothing was proved"
    echo "BRANCH METRIC EQUIVALENCE FAIL"
    exit 1
  fi
done

name=branch_metric
if [ -n "$case_file$lemma_case" ]; then
  name=$(basename "$case_file$lemma_case" .sed)
fi
work=$build/$name
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

finish() {
  local verdict=$1 label="BRANCH METRIC EQUIVALENCE"
  if [ -n "$case_file$lemma_case" ]; then
    label="BRANCH METRIC BAD CASE"
  fi
  echo "$label $verdict $name after $(( $(date +%s) - start )) s"
  [ "$verdict" = PASS ]
  exit $?
}

# Take release 1.3's unit and clock gate from git under new names
if ! git -C "$root" rev-parse --verify --quiet "$reference^{commit}" > /dev/null; then
  echo "FAIL $name: commit $reference is not in $root"
  finish FAIL
fi
git -C "$root" show "$reference:rtl/ddnp_lane_branch_metric.sv" \
  | sed -e 's/\bddnp_lane_branch_metric\b/ddnp_lane_branch_metric_r13/' -e 's/\bddnp_clock_gate\b/ddnp_clock_gate_r13/g' \
  > "$work/ddnp_lane_branch_metric_r13.sv"
git -C "$root" show "$reference:rtl/ddnp_clock_gate.sv" \
  | sed -e 's/\bddnp_clock_gate\b/ddnp_clock_gate_r13/' > "$work/ddnp_clock_gate_r13.sv"
if ! grep -q '^module ddnp_lane_branch_metric_r13\b' "$work/ddnp_lane_branch_metric_r13.sv" \
  || ! grep -q '^module ddnp_clock_gate_r13\b' "$work/ddnp_clock_gate_r13.sv"; then
  echo "FAIL $name: release 1.3's unit was not renamed"
  finish FAIL
fi
echo "$name: release 1.3 from $(git -C "$root" rev-parse --short "$reference"), current unit from the work tree"

# Apply a planted fault to a copy of the unit or of the product shapes
plant() {
  local sed_file=$1 source=$2 target=$3
  sed -f "$sed_file" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "FAIL $name: $sed_file changed nothing in ${source#"$root"/}"
    finish FAIL
  fi
  diff "$source" "$target" | sed -n 's/^> */  planted: /p'
}

cp "$root/rtl/ddnp_clock_gate.sv" "$here/branch_metric_miter.sv" "$here/icg_cell_model.sv" \
  "$here/branch_metric_prepare.ys" "$here/branch_metric_cut.ys" "$here/branch_metric_lemma.sv" \
  "$here/branch_metric_lemma.cc" "$work/"
if [ -n "$case_file" ]; then
  plant "$case_file" "$root/rtl/ddnp_lane_branch_metric.sv" "$work/ddnp_lane_branch_metric.sv"
else
  cp "$root/rtl/ddnp_lane_branch_metric.sv" "$work/"
fi
if [ -n "$lemma_case" ]; then
  plant "$lemma_case" "$here/branch_metric_products.sv" "$work/branch_metric_products.sv"
else
  cp "$here/branch_metric_products.sv" "$work/"
fi

# Build the product lemma from the shapes that the miter also uses
echo "$name lemma: every operand pair of both product shapes, log in $work/lemma.log"
lemma_start=$(date +%s)
(
  cd "$work" \
    && yosys -q -l lemma_model.log -p "read_slang --top branch_metric_lemma branch_metric_products.sv branch_metric_lemma.sv;
         hierarchy -top branch_metric_lemma; proc; flatten; opt_clean;
         select -assert-count 6 t:\$mul; write_cxxrtl branch_metric_lemma_model.cc" \
    && g++ -O2 -std=c++14 -I"$(yosys-config --datdir)/include/backends/cxxrtl/runtime" \
         -o branch_metric_lemma branch_metric_lemma.cc
) > "$work/lemma_build.log" 2>&1
if [ ! -x "$work/branch_metric_lemma" ]; then
  sed 's/^/  /' "$work/lemma_build.log" | tail -5
  echo "FAIL  $name lemma: the lemma model did not build"
  finish FAIL
fi

# Run the lemma over every operand pair
(cd "$work" && timeout "$limit" ./branch_metric_lemma) > "$work/lemma.log" 2>&1
lemma_rc=$?
lemma_seconds=$(( $(date +%s) - lemma_start ))
sed 's/^/  /' "$work/lemma.log" | tail -9
lemma_held=0
if [ "$lemma_rc" -eq 0 ] \
  && grep -qx 'checked 1048576 operand pairs: prediction lemma 0 failures, weight lemma 0 failures' "$work/lemma.log"; then
  lemma_held=1
fi

# A planted lemma fault must show an operand pair and ends the run there
if [ -n "$lemma_case" ]; then
  if [ "$lemma_rc" -eq 1 ] && grep -q 'lemma fails:' "$work/lemma.log"; then
    echo "pass  $name lemma: counterexample as expected, in $lemma_seconds s"
    finish PASS
  fi
  echo "FAIL  $name lemma: ended with status $lemma_rc and no counterexample"
  finish FAIL
fi
if [ "$lemma_held" -ne 1 ]; then
  echo "FAIL  $name lemma: ended with status $lemma_rc after $lemma_seconds s, so no branch is proved"
  finish FAIL
fi
echo "pass  $name lemma: both product shapes hold for all 1048576 operand pairs, in $lemma_seconds s"

# Proofs on the cut products, or a planted unit fault that must fail both ways
tasks="prove cover"
if [ -n "$case_file" ]; then
  tasks="prove trace"
  branches=${CASE_BRANCHES:-0}
fi

# Write one job for each branch
for branch in $branches; do
  sed "s/-G BRANCH=0 /-G BRANCH=$branch /" "$here/branch_metric.sby" > "$work/branch_$branch.sby"
  if ! grep -q -- "-G BRANCH=$branch " "$work/branch_$branch.sby"; then
    echo "FAIL $name: no branch parameter in branch_metric.sby"
    finish FAIL
  fi
done

# Run each branch's tasks, a few branches at a time, one solver process each
run_branch() {
  local branch=$1 task seconds task_start
  for task in $tasks; do
    task_start=$(date +%s)
    (cd "$work" && timeout --kill-after=30 "$limit" sby -j 1 -f "branch_$branch.sby" "$task" \
      > "branch_${branch}_$task.log" 2>&1)
    echo $? > "$work/branch_${branch}_$task.rc"
    seconds=$(( $(date +%s) - task_start ))
    echo "$seconds" > "$work/branch_${branch}_$task.seconds"
    echo "$name branch $branch $task: ended after $seconds s"
  done
}

echo "$name: $tasks on branches $branches, $jobs branches at a time, $limit s per task"
running=0
for branch in $branches; do
  run_branch "$branch" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Judge every task from its status and log
failed=0
for branch in $branches; do
  for task in $tasks; do
    run=$work/branch_${branch}_$task
    log=$run.log
    verdict=$(cut -d' ' -f1 "$run/status" 2>/dev/null || echo NONE)
    if [ "$(cat "$run.rc" 2>/dev/null)" = 124 ]; then
      verdict=TIMEOUT
    fi
    seconds=$(cat "$run.seconds" 2>/dev/null || echo "?")
    grep -E 'summary: +(engine_0 .* returned|successful|failed assertion|counterexample trace|reached cover|unreached cover)' "$log" \
      | sed 's/^.*summary: */  /' || true
    grep -oE 'ERROR: .*' "$log" | sort -u | sed 's/^/  /' || true

    outcome=
    if [ -z "$case_file" ]; then
      case $task in
        prove)
          if [ "$verdict" = PASS ] && grep -q 'summary: successful proof by k-induction' "$log"; then
            outcome="proved by k-induction"
          fi
          ;;
        cover)
          if [ "$verdict" = PASS ] && [ "$(grep -c 'summary: *reached cover statement' "$log")" -eq 2 ]; then
            outcome="both cover statements reached"
          fi
          ;;
      esac
    else
      case $task in
        prove)
          if [ "$verdict" != PASS ] && grep -q 'summary: counterexample trace' "$log"; then
            outcome="counterexample as expected"
          elif [ "$verdict" = ERROR ] && grep -q 'Assertion failed: selection is not empty: @products' "$log"; then
            outcome="stopped as expected, a product of the unit no longer matches the lemma's shapes"
          fi
          ;;
        trace)
          if [ "$verdict" = FAIL ] && [ -f "$run/engine_0/trace.vcd" ]; then
            outcome="counterexample from reset as expected, trace in $run/engine_0/trace.vcd"
          fi
          ;;
      esac
    fi

    if [ -n "$outcome" ]; then
      echo "pass  $name branch $branch $task: $outcome, in $seconds s"
    else
      echo "FAIL  $name branch $branch $task: ended $verdict after $seconds s"
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  finish FAIL
fi
finish PASS
