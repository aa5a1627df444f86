#!/bin/bash
# A patched front end against the RTL, as the banks see it, by gatesyn and eqcheck
# usage: tools/front_proof.sh WORK PATCH LIBERTY...
set -euo pipefail

work=$1
patch_file=$(realpath "$2")
shift 2
libs=("$@")
threads=${PROOF_THREADS:-4}

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/patched" "$work"/*.json "$work"/*.log "$work"/*.yaml
mkdir -p "$work/in/net" "$work/patched/rtl"

cp rtl/ctx_front.sv "$work/patched/rtl/"
patch --quiet --batch -p1 -d "$work/patched" < "$patch_file"

original=(rtl/ctx_pkg.sv rtl/ctx_clock_gate.sv rtl/ctx_front.sv tests/cases/ctx_front_seen.sv)
patched=(rtl/ctx_pkg.sv rtl/ctx_clock_gate.sv "$work/patched/rtl/ctx_front.sv" tests/cases/ctx_front_seen.sv)

lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

# references of both, and a netlist of the patched one
gatesyn ref --top ctx_front_seen "${lib_args[@]}" --findings "$work/in/original.findings" \
    -o "$work/in/original.v" "${original[@]}"
gatesyn ref --top ctx_front_seen "${lib_args[@]}" --findings "$work/in/patched.findings" \
    -o "$work/in/patched.v" "${patched[@]}"
gatesyn --top ctx_front_seen "${lib_args[@]}" --threads "$threads" --same-polarity \
    --stages "$work/in/stages" -o "$work/in/net/patched.v" "${patched[@]}"

# The netlist is proved against each reference, from a reset of the three
# reset inputs together, with the resets free afterwards. The two passes
# together prove the patched RTL equal to the original.
status=0
for reference in original patched; do
    cat > "$work/$reference.yaml" <<JOB
input_paths:
  - ['in/$reference.v', 'in/$reference.v.boxes']
  - ['in/net/patched.v', 'in/$reference.v.boxes']
verilog_design1_top: 'ctx_front_seen'
verilog_design2_top: 'ctx_front_seen'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: reset
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0, west_rst_n: 0, spine_rst_n: 0}
reset_cycles: 2
hints: ['in/stages']
budget_wall_s: 900
threads: $threads
report_json: '$reference.json'
log_file: '$reference.log'
trace_vcd: '$reference.vcd'
JOB
    result=0
    (cd "$work" && eqcheck --config "$reference.yaml") || result=$?
    echo "front proof: patched netlist against the $reference RTL, exit $result"
    if [ "$result" -ne 0 ]; then
        status=1
    fi
done

if [ "$status" -ne 0 ]; then
    echo "front proof: FAIL for $(basename "$patch_file")"
    exit 1
fi
echo "front proof: PASS for $(basename "$patch_file")"
