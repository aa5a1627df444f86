#!/bin/bash
# Idle and full-load power of the bank, the top's own cells and the whole block
set -euo pipefail
out=$1
mkdir -p "$out"

for file in "$DUMP" "$WINDOWS_LOG" "$BANK_NETLIST" "$TOP_NETLIST" "$TOP_SPEF" "$BANK_SPEF"; do
    [ -s "$file" ] || { echo "FAIL power_figures: $file is missing or empty (make checks-power writes the dump)"; exit 1; }
done
for netlist in "$BANK_NETLIST" "$TOP_NETLIST"; do
    [ "$DUMP" -nt "$netlist" ] || { echo "FAIL power_figures: $DUMP is older than $netlist"; exit 1; }
done
grep -q "^BENCH PASS" "$WINDOWS_LOG" || { echo "FAIL power_figures: $WINDOWS_LOG did not end with BENCH PASS"; exit 1; }

figure() {
    local value
    value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$WINDOWS_LOG" | tail -1)
    [ -n "$value" ] || { echo "FAIL power_figures: $WINDOWS_LOG gives no FIGURE $1" >&2; exit 1; }
    echo "$value"
}

# both windows side by side
pids=()
for window in busy idle; do
    from=$(figure ${window}_start_ns)
    to=$(figure ${window}_end_ns)
    WINDOW=$window FROM_NS=$from TO_NS=$to VCD="$DUMP" VCD_SCOPE=power_window/bench/dut \
        timeout 1800 $LAYOUT_COMMAND scripts/power/power_parts.tcl > "$out/$window.log" 2>&1 &
    pids+=($!)
done
status=0
for index in 0 1; do
    wait "${pids[$index]}" || status=1
done
if [ $status -ne 0 ]; then
    tail -n 5 "$out/busy.log" "$out/idle.log"
    echo "FAIL power_figures: a power session failed"
    exit 1
fi

python3 scripts/power/power_table.py --busy "$out/busy.log" --idle "$out/idle.log" \
    --windows "$WINDOWS_LOG" --out "$out"
