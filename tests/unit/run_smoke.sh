#!/bin/bash
# Bank smoke bench in Verilator, once with the clock gates working and once held open
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/bank_rtl}/smoke
seed=${SEED:-1}
mkdir -p "$out/models"

# The kit's fakeram models OR a write into the old word, so we run on copies
# that store the written word.
for model in fakeram_256x128 fakeram7_256x32; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/$model.v" > "$out/models/$model.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/models/$model.v"
done

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module bank_smoke_tb -Mdir "$out/obj" -o bank_smoke \
  "$root"/rtl/ctx_pkg.sv "$root"/rtl/ctx_clock_gate.sv "$root"/rtl/ctx_sram_256x128.sv \
  "$root"/rtl/ctx_sram_256x32.sv "$root"/rtl/bank_valid.sv "$root"/rtl/bank_arbiter.sv \
  "$root"/rtl/bank_port.sv "$root"/rtl/bank_lookup.sv "$root"/rtl/bank_walker.sv "$root"/rtl/ctx_bank.sv \
  "$root"/tests/models/ICGx1_ASAP7_75t_R.v "$out"/models/*.v \
  "$root"/tests/unit/bank_smoke_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/bank_smoke" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/gated.log" 2>&1 || true
"$out/obj/bank_smoke" +verilator+rand+reset+2 +verilator+seed+"$seed" +gates_open > "$out/open.log" 2>&1 || true

status=0
for run in gated open; do
  if ! grep -qx 'BENCH PASS' "$out/$run.log" || grep -qE '^ERROR|BENCH FAIL|Assertion failed|%Error' "$out/$run.log"; then
    echo "run with gates $run failed:"
    grep -m 20 -E '^ERROR|BENCH FAIL|Assertion failed|%Error' "$out/$run.log" || tail -5 "$out/$run.log"
    status=1
  fi
done
gated=$(grep '^TRACE' "$out/gated.log" || true)
open=$(grep '^TRACE' "$out/open.log" || true)
if [ -z "$gated" ] || [ "$gated" != "$open" ]; then
  echo "the gated run differs from the run with gates held open ($gated, $open)"
  status=1
fi
[ $status -eq 0 ] && echo "smoke bench passed, seed $seed, $gated"
exit $status
