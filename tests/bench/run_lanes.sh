#!/bin/bash
# Workload, commands and abort at one and three lanes
#
# Usage: tests/bench/run_lanes.sh
# Each lane count is built in its own folder under LANES_BUILD (default build/lanes).

set -u
cd "$(dirname "$0")/../.."

root=${LANES_BUILD:-build/lanes}
failures=0

for lanes in 1 3; do
  echo "== $lanes lanes"
  log="$root/lanes_$lanes.txt"
  mkdir -p "$root"

  # Build and run both tests at this count
  BENCH_LANES=$lanes BENCH_BUILD="$root/lanes_$lanes" tests/bench/run_bench.sh workload,commands,abort | tee "$log"
  status=${PIPESTATUS[0]}

  # Report the workload's retry cycles, which a failed run may not have printed
  figure=$(sed -n 's/^FIGURE retry_cycles //p' "$log")
  echo "lanes $lanes: retry cycles ${figure:-none}"
  if [ "$status" -ne 0 ] || [ -z "$figure" ]; then
    echo "FAIL lanes $lanes"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures of 2 lane counts"
  exit 1
fi
echo "PASS both lane counts"
