#!/bin/bash
# Simulation models of the kit's cells, built from their Liberty functions, for
# netlists that run in the simulator. usage: cell_models.sh OUT.v LIBERTY...
set -euo pipefail
out=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

reads=""
for lib in "$@"; do
    reads="$reads read_liberty -ignore_miss_func $lib;"
done
TMPDIR=/tmp yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/yosys.log" 2>&1 || {
    cat "$work/yosys.log" >&2
    exit 1
}

# Liberty gives the clock gate as a state table, which is not read, so each
# flavour takes the project's own model. Fill and tap cells have no Liberty.
{
    awk '
        /^module ICGx/ { skip = 1 }
        !skip { print }
        /^endmodule/ { skip = 0 }' "$work/cells.v"
    for flavour in R L SL; do
        for size in 1 2 3 4 5 6 8; do
            sed "s/ICGx1_ASAP7_75t_R/ICGx${size}_ASAP7_75t_${flavour}/" tests/models/ICGx1_ASAP7_75t_R.v
        done
        for cell in FILLER FILLERxp5 TAPCELL TAPCELL_WITH_FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
            echo "module ${cell}_ASAP7_75t_${flavour}; endmodule"
        done
    done
} > "$out"

grep -q "^module SDFHx1_ASAP7_75t_R" "$out" || { echo "no scan flop model in $out" >&2; exit 1; }
