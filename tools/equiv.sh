#!/bin/bash
# Equivalence of a layout netlist with the RTL, by gatesyn ref and eqcheck
# usage: tools/equiv.sh WORK TOP NETLIST STAGES "LIBERTY FILES" "RTL FILES" ["BLACK BOXES"]
set -euo pipefail

work=$1
top=$2
netlist=$3
stages=$4
libs=$5
rtl=$6
boxes=${7:-}
threads=${EQUIV_THREADS:-8}

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done
box_args=()
for box in $boxes; do
    box_args+=(--blackbox "$box")
done

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl

# the layout netlist, with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end], count=1)
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text[header_end:], count=1, flags=re.M)
if body == text[header_end:]:
    sys.exit("no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
PY
cp -r "$stages" "$work/in/stages"

# An x that the RTL leaves (a read past the end of an array) may take any
# value in the netlist, so the reference's x counts as free only without such
# findings.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the reference has these findings, so its x is a don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 16
hints: ['in/stages']
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
