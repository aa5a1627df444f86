#!/bin/bash
# Build the top-level smoke bench in Verilator and run it over a few seeds
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_rtl/smoke}
seeds=${SEEDS:-1 2 3}
mkdir -p "$build/ram"

# The kit's SRAM models OR each write into the old word, so the bench runs
# copies that overwrite it.
for ram in fakeram_256x128 fakeram7_256x32; do
  model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/$ram.v
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$model" > "$build/ram/$ram.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/ram/$ram.v"; then
    echo "could not correct the write of $model" >&2
    exit 1
  fi
done

# RTL in the order of the design description
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

verilator --binary --timing -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module top_smoke_tb -Mdir "$build/obj" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v" "$build/ram/fakeram_256x128.v" "$build/ram/fakeram7_256x32.v" \
  "${rtl[@]/#/$root/}" "$root/tests/unit/top_smoke_tb.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log" >&2
  exit 1
}

# each seed from a zero start and from a random one
status=0
run_seed() {
  local name=$1
  shift
  local log=$build/$name.log
  "$build/obj/Vtop_smoke_tb" "$@" > "$log" 2>&1 || true
  grep -E 'FAIL|Error|latency|stalled|answers' "$log" | head -20 || true
  if grep -q '^TOP SMOKE PASS' "$log"; then
    echo "$name passed"
  else
    echo "$name failed, see $log"
    status=1
  fi
}

for seed in $seeds; do
  run_seed "zero$seed" +seed=$seed
  run_seed "random$seed" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed
done
exit $status
