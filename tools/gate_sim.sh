#!/bin/bash
# Gate-level run in Poppy

set -u
usage="usage: tools/gate_sim.sh FILES.f TOP LOG [+PLUSARG ...]"
list=${1:?$usage}
top=${2:?$usage}
log=${3:?$usage}
shift 3

if ! command -v poppy > /dev/null; then
  echo "gate_sim: poppy is not on PATH" | tee "$log"
  exit 2
fi

# Compile and run at once, in four states, without the cells' timing
poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify --seed 1 --threads 1 --build-threads 2 "$@" \
  > "$log" 2>&1
