#!/usr/bin/env bash
# Unit equivalence with release 1.3
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
build=${BUILD:-$root/build/formal/units}
reference=${REFERENCE:-b5a8837}
jobs=${JOBS:-2}
time_limit=${TIME_LIMIT:-1800}
units="packet_decoder retry_control lane_sova"

# Keep abc's temporary files on a short path, where it does not hang
export TMPDIR=/tmp

case_file=
if [ "${1:-}" = "--case" ]; then
  if [ $# -lt 4 ]; then
    echo "usage: $0 --case SED UNIT TASK..."
    exit 2
  fi
  case_file=$(realpath "$2")
  shift 2
fi
if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: $0 [UNIT [TASK...]] | $0 --case SED UNIT TASK..."
  echo "Units: $units. Without a unit every unit runs, and without tasks every task except the"
  echo "port-only bounded checks. A case changes a copy of the unit with a sed script, and every"
  echo "task named must then end in a counterexample from reset."
  exit 2
fi

for tool in git sby yosys yosys-smtbmc yosys-abc yices-smt2 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool is not installed, so nothing was proved"
    echo "UNIT EQUIVALENCE FAIL"
    exit 1
  fi
done
if ! git -C "$root" rev-parse --verify --quiet "$reference^{commit}" > /dev/null; then
  echo "FAIL commit $reference is not in $root, so nothing was proved"
  echo "UNIT EQUIVALENCE FAIL"
  exit 1
fi

# Print the source line of every failed or unreached property in a log
explain() {
  local log=$1 work=$2
  grep -E 'summary: +(engine_[0-9]+ .* returned|successful|failed assertion|reached cover|unreached cover)' "$log" \
    | sed 's/^.*summary: */  /' | awk '!seen[$0]++' || true
  grep -oE '(failed assertion|unreached cover statement) .* at [a-z_0-9]+\.sv:[0-9]+' "$log" | sort -u \
    | while read -r line; do
        file=${line##* at }
        text=$(sed -n "${file##*:}p" "$work/${file%%:*}" | sed 's/^ *//')
        echo "    ${file}: $text"
      done || true
}

# Prove one unit, or fail its changed copy
run_unit() {
  local unit=$1
  shift
  local job=$here/unit_$unit.sby
  if [ ! -f "$job" ] || [ ! -f "$root/rtl/ddnp_$unit.sv" ]; then
    echo "FAIL no proof for a unit named $unit"
    return 1
  fi

  local tasks=("$@")
  if [ ${#tasks[@]} -eq 0 ]; then
    read -r -a tasks <<< "$(sed -n '/^\[tasks\]/,/^\[/{/^\[/d;/^$/d;p}' "$job" | cut -d' ' -f1 | grep -v ports | tr '\n' ' ')"
  fi
  local task
  for task in "${tasks[@]}"; do
    if ! sed -n '/^\[tasks\]/,/^\[/p' "$job" | grep -q "^$task\b"; then
      echo "FAIL $unit has no task named $task"
      return 1
    fi
  done

  local name=$unit
  if [ -n "$case_file" ]; then
    name=$(basename "$case_file" .sed)
  fi
  local work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"

  # Take release 1.3's unit and clock gate from git under their own names
  git -C "$root" show "$reference:rtl/ddnp_$unit.sv" \
    | sed -e "s/\bddnp_$unit\b/ddnp_${unit}_r13/" -e 's/\bddnp_clock_gate\b/ddnp_clock_gate_r13/g' \
    > "$work/ddnp_${unit}_r13.sv"
  git -C "$root" show "$reference:rtl/ddnp_clock_gate.sv" \
    | sed -e 's/\bddnp_clock_gate\b/ddnp_clock_gate_r13/' > "$work/ddnp_clock_gate_r13.sv"
  if ! grep -q "^module ddnp_${unit}_r13\b" "$work/ddnp_${unit}_r13.sv"; then
    echo "FAIL $name: release 1.3's unit was not renamed"
    return 1
  fi
  echo "$name: release 1.3 from $(git -C "$root" rev-parse --short "$reference"), current unit from the work tree${case_file:+ as $(basename "$case_file") changes it}"

  # Take the current unit, changed by the case if one is given
  cp "$root/rtl/ddnp_clock_gate.sv" "$work/"
  if [ -n "$case_file" ]; then
    sed -f "$case_file" "$root/rtl/ddnp_$unit.sv" > "$work/ddnp_$unit.sv"
    if cmp -s "$root/rtl/ddnp_$unit.sv" "$work/ddnp_$unit.sv"; then
      echo "FAIL $name: $case_file changed nothing in rtl/ddnp_$unit.sv"
      return 1
    fi
    diff "$root/rtl/ddnp_$unit.sv" "$work/ddnp_$unit.sv" | sed -n 's/^> */  planted: /p' || true
  else
    cp "$root/rtl/ddnp_$unit.sv" "$work/"
  fi
  cp "$job" "$here/unit_${unit}_miter.sv" "$here/icg_cell_model.sv" "$here/unit_prepare.ys" "$work/"

  # Run each task and read its verdict
  local failed=0 run start seconds verdict depth step
  for task in "${tasks[@]}"; do
    run=$work/unit_${unit}_$task
    echo "$name $task: running, log in $run.log"
    start=$(date +%s)
    (cd "$work" && timeout --kill-after=30 "$time_limit" sby -j "$jobs" -f "unit_$unit.sby" "$task") > "$run.log" 2>&1 || true
    seconds=$(( $(date +%s) - start ))
    verdict=$(cut -d' ' -f1 "$run/status" 2>/dev/null || echo ERROR)
    if [ "$seconds" -ge "$time_limit" ]; then
      verdict=TIMEOUT
    fi
    explain "$run.log" "$work"

    # Give the induction length at which a proof closed
    if [ "$verdict" = PASS ] && [ -f "$run/engine_0/logfile_induction.txt" ]; then
      depth=$(sed -n 's/^depth *//p' "$run/config.sby" | head -1)
      step=$(grep -oE 'Trying induction in step [0-9]+' "$run/engine_0/logfile_induction.txt" | tail -1 | grep -oE '[0-9]+$')
      echo "  induction closed at length $(( depth - step )) of depth $depth"
    fi

    if [ -z "$case_file" ] && [ "$verdict" = PASS ]; then
      echo "pass  $name $task: PASS in $seconds s"
    elif [ -n "$case_file" ] && [ "$verdict" = FAIL ] && grep -q -E 'counterexample trace( \[basecase\])?:' "$run.log"; then
      echo "pass  $name $task: counterexample from reset as expected, in $seconds s, trace in $run/engine_0/trace.vcd"
    else
      echo "FAIL  $name $task: ended $verdict after $seconds s"
      failed=1
    fi
  done
  return $failed
}

# Run the unit named, or every unit
failed=0
if [ $# -eq 0 ]; then
  for unit in $units; do
    run_unit "$unit" || failed=1
  done
else
  run_unit "$@" || failed=1
fi

label=${case_file:+ $(basename "$case_file" .sed)}
if [ "$failed" -ne 0 ]; then
  echo "UNIT EQUIVALENCE FAIL${label:- ${1:-}}"
  exit 1
fi
echo "UNIT EQUIVALENCE PASS${label:- ${1:-all units}}"
