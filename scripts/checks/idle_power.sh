#!/bin/bash
# Standard-cell power of the workload's busy and idle windows on both levels'
# final netlists. The make include passes the simulator and layout commands,
# the netlists, the parasitics and the libraries in the environment.
set -euo pipefail
out=$1
mkdir -p "$out"
root=$(pwd)
bench_files=$(python3 -c 'import json; print(" ".join(name for name in json.load(open("designs/ctx_bank.json"))["bench"]["files"] if not name.startswith("rtl/")))')
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

figure() {
    local value
    value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$2" | tail -1)
    [ -n "$value" ] || { echo "FAIL idle_power: $2 gives no FIGURE $1"; exit 1; }
    echo "$value"
}

# The RTL run gives the busy window's start, so that the netlist run dumps
# only from there on.
$SIM_COMMAND thermal_ctx_tb "$out/rtl_run" include="$root/tb" $RTL_MODELS \
    $(for file in $rtl_files $bench_files; do echo "$root/$file"; done) \
    +test=workload +period_ns=1.0 > "$out/rtl.log" 2>&1 || true
grep -q "^BENCH PASS" "$out/rtl.log" || { echo "FAIL idle_power: the workload failed on the RTL, see $out/rtl.log"; exit 1; }
dump_from=$(python3 -c "print(max(0.0, $(figure busy_start_ns "$out/rtl.log") - 100.0))")

# workload on the netlists of the top and its eight banks
rm -f "$out/workload.vcd"
$SIM_COMMAND power_window "$out/netlist_run" include="$root/tb" $NETLIST_MODELS \
    "$root/$BANK_NETLIST" "$root/$TOP_NETLIST" "$root/rtl/ctx_pkg.sv" \
    $(for file in $bench_files; do echo "$root/$file"; done) "$root/scripts/checks/power_window.sv" \
    +test=workload +period_ns=1.0 +dump_from_ns="$dump_from" +dump_file="$root/$out/workload.vcd" \
    > "$out/netlist.log" 2>&1 || true
grep -q "^BENCH PASS" "$out/netlist.log" || { echo "FAIL idle_power: the workload failed on the netlists, see $out/netlist.log"; exit 1; }
for name in busy_start_ns busy_end_ns idle_start_ns idle_end_ns; do
    declare "$name=$(figure $name "$out/netlist.log")"
done
python3 -c "import sys; sys.exit($busy_start_ns < $dump_from)" || {
    echo "FAIL idle_power: the netlist run's busy window starts at $busy_start_ns ns, before its dump at $dump_from ns"
    exit 1
}

# one power session for each window
for window in busy idle; do
    from=${window}_start_ns
    to=${window}_end_ns
    WINDOW=$window FROM_NS=${!from} TO_NS=${!to} VCD="$out/workload.vcd" VCD_SCOPE=power_window/bench/dut \
        timeout 1800 $LAYOUT_COMMAND scripts/checks/power.tcl > "$out/$window.log" 2>&1 || {
        tail -5 "$out/$window.log"
        echo "FAIL idle_power: the $window power session failed"
        exit 1
    }
done
python3 scripts/checks/power_ratio.py "$out/busy.log" "$out/idle.log" "$out/power.csv"
