#!/usr/bin/env python3
"""Share of SLVT cells in each level's final netlist, against the specification's 25%."""

import re
import sys

LIMIT_PCT = 25.0
MACROS = {"ctx_bank", "fakeram_256x128", "fakeram7_256x32"}

# Fill and tap cells carry no logic, and spares serve no function until an
# ECO joins them, so both are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]$.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count(path):
    flavours = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    macros = 0
    spares = 0
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"FAIL slvt_share: cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            if master in MACROS:
                macros += 1
                continue
            cell = KIT_CELL.match(master)
            if not cell:
                sys.exit(f"FAIL slvt_share: {path}:{number}: instance of unknown cell {master}")
            if PHYSICAL.match(cell.group(1)):
                physical += 1
            elif match.group(2).lstrip("\\").startswith("spare_"):
                spares += 1
            else:
                flavours[cell.group(2)] += 1
    if not sum(flavours.values()):
        sys.exit(f"FAIL slvt_share: no logic cell found in {path}")
    return flavours, physical, macros, spares


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit("usage: slvt_share.py LEVEL NETLIST [LEVEL NETLIST ...]")
    levels = list(zip(sys.argv[1::2], sys.argv[2::2]))

    print(f"{'level':10} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7} {'fill+tap':>9} {'spares':>7} {'macros':>7}")
    worst = None
    for level, path in levels:
        flavours, physical, macros, spares = count(path)
        cells = sum(flavours.values())
        share = 100.0 * flavours["SL"] / cells
        print(f"{level:10} {flavours['R']:7} {flavours['L']:7} {flavours['SL']:7} {share:7.2f} {physical:9} {spares:7} {macros:7}")
        if worst is None or share > worst[1]:
            worst = (level, share)

    level, share = worst
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} slvt_share: {share:.2f}% SLVT at {level}, the highest level (limit {LIMIT_PCT}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
