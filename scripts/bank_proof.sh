#!/bin/bash
# The bank's root gate wake term against a patched one, by Yosys's SAT solver
# usage: scripts/bank_proof.sh WORK PATCH
set -euo pipefail

work=$1
patch_file=$(realpath "$2")

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/patched" "$work"/*.v "$work"/*.json "$work"/*.log "$work"/*.vcd "$work"/*.svh
mkdir -p "$work/patched/rtl"

cp rtl/ctx_bank.sv "$work/patched/rtl/"
patch --quiet --batch -p1 -d "$work/patched" < "$patch_file"

# The argument holds only for a change of core_busy, so any other change fails.
busy_line='^\s*assign core_busy = '
if ! diff -q <(grep -v -E "$busy_line" rtl/ctx_bank.sv) \
        <(grep -v -E "$busy_line" "$work/patched/rtl/ctx_bank.sv") > /dev/null; then
    echo "bank proof: the patch changes more than the core_busy assignment"
    exit 1
fi
{
    sed -n -E "s/${busy_line}(.*);/  assign busy_original = \1;/p" rtl/ctx_bank.sv
    sed -n -E "s/${busy_line}(.*);/  assign busy_patched = \1;/p" "$work/patched/rtl/ctx_bank.sv"
} > "$work/core_busy.svh"
if [ "$(grep -c assign "$work/core_busy.svh")" -ne 2 ]; then
    echo "bank proof: expected one core_busy assignment in each ctx_bank"
    exit 1
fi
walks=$(sed -n -E 's/^\s*parameter int WALKS = ([0-9]+).*/\1/p' rtl/ctx_bank.sv)

# Flatten the gated units and cut every flop into its output (an input here)
# and its next value (an output), which leaves one step as logic.
yosys -q -l "$work/elaborate.log" -p "
read_slang -I $work -G WALKS=$walks --top ctx_bank_core rtl/ctx_pkg.sv rtl/bank_valid.sv rtl/bank_arbiter.sv \
    rtl/bank_walker.sv rtl/bank_lookup.sv tests/cases/ctx_bank_core.sv
hierarchy -top ctx_bank_core
proc
flatten
memory_map
opt -fast
expose -evert-dff
expose -evert t:ctx_sram_256x128 t:ctx_sram_256x32
opt_clean
write_json $work/core.json
write_verilog -noattr $work/core_step.v
"

# checks over two copies of the step
python3 - "$work" <<'PY'
import json
import sys

work = sys.argv[1]
ports = json.load(open(f'{work}/core.json'))['modules']['ctx_bank_core']['ports']
width = {name: len(port['bits']) for name, port in ports.items()}
inputs = [name for name, port in ports.items() if port['direction'] == 'input']
registers = sorted(name[:-2] for name in inputs if name.endswith('.q'))
plain_inputs = sorted(name for name in inputs if not name.endswith('.q'))
enables = sorted(name for name, port in ports.items()
                 if port['direction'] == 'output' and name.endswith('.enable'))
walks = width['u_walker.busy_q.q']


def wire(name):
    return '\\' + name + ' '


def vector(bits):
    return f'[{bits - 1}:0] ' if bits > 1 else ''


# A free walk holds no waiters.
def walks_clean(prefix):
    terms = []
    for w in range(walks):
        terms.append(f'({wire(prefix + "u_walker.busy_q")}[{w}]'
                     f' || ({wire(prefix + f"u_walker.tag_valid_q[{w}]")} == 0'
                     f' && {wire(prefix + f"u_walker.keyed_valid_q[{w}]")} == 0))')
    return ' && '.join(terms)


def checker(properties):
    lines = ['module core_check (']
    declared = [f'  input wire {vector(width[r + ".q"])}{wire("now." + r)}' for r in registers]
    for step in ('first', 'second'):
        declared += [f'  input wire {vector(width[i])}{wire(step + "." + i)}' for i in plain_inputs]
    lines.append(',\n'.join(declared))
    lines.append(');')
    for step, state in (('first', 'now.'), ('second', 'first_next.')):
        for r in registers:
            lines.append(f'  wire {vector(width[r + ".d"])}{wire(step + "_next." + r)};')
        for name in ['busy_original', 'busy_patched'] + enables:
            lines.append(f'  wire {wire(step + "." + name)};')
        pins = []
        for r in registers:
            pins.append(f'    .{wire(r + ".q")}({wire(state + r)})')
            pins.append(f'    .{wire(r + ".d")}({wire(step + "_next." + r)})')
        for name in plain_inputs + ['busy_original', 'busy_patched'] + enables:
            pins.append(f'    .{wire(name)}({wire(step + "." + name)})')
        lines.append(f'  ctx_bank_core u_{step} (')
        lines.append(',\n'.join(pins))
        lines.append('  );')
    lines.append('  always @* begin')
    lines += ['    ' + p for p in properties]
    lines.append('  end')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# the invariant holds after a reset step and is kept by every step
step = [
    f'assume (({walks_clean("now.")}) || {wire("first.core_reset")});',
    f'assert ({walks_clean("first_next.")});',
]

# One enable low: a step with no new request or fill beat (x1) leads to a state
# that a second such step outside reset and clear (x2) leaves as it is, with
# every SRAM disabled.
idle = [
    f'assume (({walks_clean("now.")}) || {wire("first.core_reset")});',
    f'assume (!({wire("first.busy_original")} && {wire("first.busy_patched")}));',
    f'assume (!{wire("first.head_valid")} && !{wire("first.fill_pending")});',
    f'assume (!{wire("second.head_valid")} && !{wire("second.fill_pending")}'
    f' && !{wire("second.core_reset")} && !{wire("second.clear_q")});',
]
held = ' && '.join(f'({wire("second_next." + r)} == {wire("first_next." + r)})' for r in registers)
quiet = ' && '.join(f'!{wire("second." + e)}' for e in enables)
hold = idle + [f'assert ({held});', f'assert ({quiet});']

open(f'{work}/step_check.v', 'w').write(checker(step))
open(f'{work}/hold_check.v', 'w').write(checker(hold))
open(f'{work}/reach_check.v', 'w').write(checker(idle))
print(f'bank proof: {len(registers)} registers of {sum(width[r + ".q"] for r in registers)} bits, '
      f'{walks} walks, {len(enables)} SRAM enables')
PY

status=0

# the assumptions of the hold check can be met
yosys -q -l "$work/reach.log" -p "
read_verilog $work/core_step.v
read_verilog -formal $work/reach_check.v
hierarchy -top core_check
proc
flatten
chformal -lower
sat -set-assumes
" > /dev/null
if grep -q "model found" "$work/reach.log" && ! grep -q "no model found" "$work/reach.log"; then
    echo "bank proof: the idle assumptions can be met"
else
    echo "bank proof: the idle assumptions cannot be met"
    status=1
fi

for check in step hold; do
    result=0
    yosys -q -l "$work/$check.log" -p "
read_verilog $work/core_step.v
read_verilog -formal $work/${check}_check.v
hierarchy -top core_check
proc
flatten
chformal -lower
sat -prove-asserts -set-assumes -verify -show-public -dump_vcd $work/$check.vcd
" > /dev/null || result=$?
    if [ "$result" -eq 0 ] && grep -q "no model found: SUCCESS" "$work/$check.log"; then
        echo "bank proof: $check check proved"
    else
        echo "bank proof: $check check failed, counterexample in $work/$check.vcd"
        status=1
    fi
done

if [ "$status" -ne 0 ]; then
    echo "bank proof: FAIL for $(basename "$patch_file")"
    exit 1
fi
echo "bank proof: PASS for $(basename "$patch_file")"
