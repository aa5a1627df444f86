#!/bin/bash
# The bank port's request FIFO pointers stay on the array, by k-induction from reset
# usage: scripts/fifo_proof.sh WORK LIBERTY [PATCH]
set -euo pipefail

work=$1
liberty=$2
patch_file=${3:-}
limit_seconds=${FIFO_PROOF_TIMEOUT:-300}

for command in sby yosys yosys-smtbmc z3 timeout; do
    if ! command -v "$command" > /dev/null; then
        echo "fifo proof: $command is not installed"
        exit 1
    fi
done

if [ ! -f "$liberty" ]; then
    echo "fifo proof: no cell library at '$liberty'"
    exit 1
fi
liberty=$(realpath "$liberty")

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/rtl" "$work/job" "$work"/job_* "$work/job.sby" "$work/sby.log"
mkdir -p "$work/rtl"

cp rtl/ctx_pkg.sv rtl/ctx_clock_gate.sv rtl/bank_port.sv tests/cases/bank_port_fifo.sv "$work/rtl/"
design=bank_port.sv
if [ -n "$patch_file" ]; then
    patch --quiet --batch -p1 -d "$work" < "$(realpath "$patch_file")"
    design="$(basename "$patch_file")"
fi

# The clock gate cells are cut, and so are the registers that they clock,
# whose outputs then take any value in every cycle. Only data registers sit
# behind the gates, while the pointers and the count run on clk.
cat > "$work/job.sby" <<JOB
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
depth 20

[engines]
smtbmc z3

[script]
read_liberty -lib $liberty
read_slang --top bank_port_fifo ctx_pkg.sv ctx_clock_gate.sv bank_port.sv bank_port_fifo.sv
hierarchy -top bank_port_fifo
proc
flatten
opt_clean
cutpoint -blackbox
cutpoint t:\$anyseq %co*:+[Y,CLK] t:\$*ff* %i
prep -top bank_port_fifo

[files]
$work/rtl/ctx_pkg.sv
$work/rtl/ctx_clock_gate.sv
$work/rtl/bank_port.sv
$work/rtl/bank_port_fifo.sv
JOB

# The proof must close by induction, and the cover task must reach every
# cover statement, so that the assumption on reset is not vacuous.
result=0
(cd "$work" && timeout "$limit_seconds" sby -f job.sby > "$work/sby.log" 2>&1) || result=$?
grep -E "summary: |DONE \(" "$work/sby.log" | sed -E 's/^SBY +[0-9:]+ +//' || true

prove_status=$(cat "$work/job_prove/status" 2>/dev/null || echo none)
cover_status=$(cat "$work/job_cover/status" 2>/dev/null || echo none)
if [ "$result" -eq 124 ]; then
    echo "fifo proof: timed out after $limit_seconds s"
elif [ "$result" -eq 0 ] && [ "${prove_status%% *}" = PASS ] && [ "${cover_status%% *}" = PASS ] \
        && grep -q "\[job_prove\] summary: successful proof by k-induction" "$work/sby.log"; then
    echo "fifo proof: PASS for $design"
    exit 0
fi
echo "fifo proof: FAIL for $design (exit $result, prove ${prove_status%% *}, cover ${cover_status%% *})," \
    "log in $work/sby.log"
exit 1
