#!/bin/sh
# Build and run the reference model self-test
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SELFTEST_BUILD:-$root/build/model/selftest}
mkdir -p "$build"

# Build with the simulator
echo "selftest: building in $build"
verilator --binary --timing -Wall -Wno-UNUSEDSIGNAL -j 2 --Mdir "$build/obj_dir" \
  --top-module ddnp_model_selftest -o ddnp_model_selftest \
  "$root/model/ddnp_model_pkg.sv" "$root/tests/model/ddnp_model_selftest.sv"

# Run the checks
echo "selftest: running"
"$build/obj_dir/ddnp_model_selftest"

# Run once more with a wrong expected value, which must fail
echo "selftest: running with an injected fault, expecting a failure"
if "$build/obj_dir/ddnp_model_selftest" +inject_fault > "$build/inject_fault.log" 2>&1; then
  cat "$build/inject_fault.log"
  echo "selftest: FAIL, the injected fault was not detected"
  exit 1
fi
grep "FAIL" "$build/inject_fault.log"
echo "selftest: PASS"
