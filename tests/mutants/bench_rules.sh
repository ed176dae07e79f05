# Testbench runs with a rules monitor bound into the block, for the proofs'
# rule checks. Source it, set build, kit_cells, period_ns, case_file and
# case_target, call rules_tools TAG and rules_rtl TAG, which set rtl (and
# broken, the broken copy of case_target), and then bench_rules MONITOR TAG JOBS.

# Stop on a missing tool or cell model, because a check that did not run shows nothing
rules_tools() {
  local tag=$1 tool
  for tool in verilator python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
      echo "FAIL $tool is not installed, so nothing was checked"
      echo "$tag FAIL"
      exit 1
    fi
  done
  if [ ! -f "$kit_cells" ]; then
    echo "FAIL no clock gate cell model at $kit_cells"
    echo "$tag FAIL"
    exit 1
  fi
}

# Take the RTL, with one file broken by the case if one is given
rules_rtl() {
  local tag=$1
  mkdir -p "$build"
  rtl=(rtl/*.sv)
  broken=
  if [ -n "$case_file" ]; then
    broken=$build/$(basename "$case_target")
    sed -f "$case_file" "$case_target" > "$broken"
    if cmp -s "$case_target" "$broken"; then
      echo "FAIL $case_file changed nothing in $case_target"
      echo "$tag FAIL"
      exit 1
    fi
    rtl=("${rtl[@]/$case_target/$broken}")
    echo "case: $(basename "$case_file") on $case_target"
  fi
}
# Run the testbench with the monitor. The monitor prints a summary line that
# starts with TAG and a line with 'proof rule:' for each broken rule. Sets
# broken_runs, sets failed=1 on a run that fails, and returns 1 when the
# testbench does not build.
bench_rules() {
  local monitor=$1 tag=$2 jobs=$3
  echo "building the testbench with $monitor in $build"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module vardar_ddnp_tb -Mdir "$build/obj" --build-jobs "$jobs" -o vardar_ddnp_tb \
      model/ddnp_model_pkg.sv "${rtl[@]}" models/*.sv "$kit_cells" \
      tb/ddnp_tb_pkg.sv tb/ddnp_tb_bus.sv tb/vardar_ddnp_tb.sv "$monitor" \
      > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "FAIL build"
    return 1
  fi

  # The testbench's own runs, or the workload alone for a case
  local runs entry name log summary broken
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
  if [ -n "$case_file" ]; then
    runs=("+test=workload +seed=1")
  fi

  broken_runs=0
  for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$build/$(echo "$name" | tr '=,' '_-').log"
    # Go on past a broken rule, so that the run still reaches its summary
    timeout 120 "$build/obj/vardar_ddnp_tb" $entry +period_ns=$period_ns +verilator+error+limit+1000000 \
      > "$log" 2>&1 || true
    summary=$(grep -m1 "^$tag" "$log" || true)
    broken=$(grep -c 'proof rule:' "$log" || true)
    if [ -z "$summary" ]; then
      printf "FAIL  %-28s no summary of the rules, see %s\n" "$name" "$log"
      failed=1
    elif [ "$broken" -ne 0 ]; then
      printf "%-5s %-28s %s\n" "$([ -n "$case_file" ] && echo pass || echo FAIL)" "$name" "${summary#"$tag" }"
      grep -m3 'proof rule:' "$log" | sed 's/^/      /'
      broken_runs=$((broken_runs + 1))
    elif [ -z "$case_file" ] && grep -qx 'BENCH PASS' "$log"; then
      printf "pass  %-28s %s\n" "$name" "${summary#"$tag" }"
    else
      printf "FAIL  %-28s %s\n" "$name" "${summary#"$tag" }"
      failed=1
    fi
  done
}
