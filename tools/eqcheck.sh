#!/usr/bin/env bash
# Equivalence of a netlist with the RTL or another netlist
set -euo pipefail

# Against the RTL, or with --golden against a synthesized netlist (an ECO's)
golden=""
if [ "${1:-}" = "--golden" ] && [ $# -eq 4 ]; then
    golden=$(realpath "$2")
    netlist=$(realpath "$3")
    work_arg=$4
elif [ $# -ge 5 ]; then
    netlist=$(realpath "$1")
    stages=$(realpath "$2")
    lanes=$4
    work_arg=$3
    shift 4
    sources=()
    for file in "$@"; do
        sources+=("$(realpath "$file")")
    done
else
    echo "usage: tools/eqcheck.sh NETLIST STAGES WORK LANES RTL..." >&2
    echo "       tools/eqcheck.sh --golden GOLDEN_NETLIST NETLIST WORK" >&2
    exit 2
fi
threads=${EQCHECK_THREADS:-4}
budget=${EQCHECK_BUDGET_S:-1800}
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM

# Work in the real folder, with the inputs one folder below
# The checker refuses paths through a symbolic link, and build/ is one.
rm -rf "$work_arg"
mkdir -p "$work_arg/in"
work=$(realpath "$work_arg")

# Collect the slow libraries of every threshold voltage, macros last
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    libs+=("$kit_lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$kit_lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$kit_lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$kit_lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$kit_lib/fakeram7_2048x39.lib" "$kit_lib/fakeregfile_32x46.lib")
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

# Copy a netlist with scan_out turned into a wire
strip_scan_out() {
    python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+vardar_ddnp\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput(\s*\[15:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text, count=1)
if count != 1:
    sys.exit("eqcheck: no scan_out port in the netlist")
open(sys.argv[2], "w").write(text)
PY
}

# Write the reference without the scan outputs
if [ -n "$golden" ]; then
    echo "eqcheck: copying the golden $golden without scan_out"
    strip_scan_out "$golden" "$work/in/ref.v"
    golden_input="'in/ref.v'"
    hint_lines=""
else
    echo "eqcheck: writing the reference (LANES=$lanes)"
    gatesyn ref --top vardar_ddnp -G "LANES=$lanes" "${lib_args[@]}" \
        --remove-port scan_out --findings "$work/in/ref.findings" \
        -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1
    echo "eqcheck: reference findings: $(grep -cv '^#' "$work/in/ref.findings" || true)"
    golden_input="['in/ref.v', 'in/ref.v.boxes']"
    hint_lines="coarse_cells: true
hints: ['in/stages']"

    # Copy the synthesis stages as hints
    cp -r "$stages" "$work/in/stages"
fi

echo "eqcheck: copying $netlist without scan_out"
strip_scan_out "$netlist" "$work/in/net.v"
if [ -n "$golden" ]; then
    netlist_input="'in/net.v'"
else
    netlist_input="['in/net.v', 'in/ref.v.boxes']"
fi

# Write the job
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - $golden_input
  - $netlist_input
verilog_design1_top: 'vardar_ddnp'
verilog_design2_top: 'vardar_ddnp'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
clock: ['clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0}
$hint_lines
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $budget
JOB

# Run the check; only exit 0 is a proof
echo "eqcheck: proving $(basename "$netlist") against ${golden:-the RTL} in $work"
set +e
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e
tail -5 "$work/run.log"
if [ $status -ne 0 ]; then
    echo "eqcheck: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "eqcheck: PASS"
