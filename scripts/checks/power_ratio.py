#!/usr/bin/env python3
"""Standard-cell power of the idle window against the busy one, for the specification's 15%."""

import re
import sys

LIMIT_PCT = 15.0
RESULT = re.compile(r"^RESULT power (\w+) ([\d.]+)-([\d.]+) ns: standard cells ([\d.]+) mW, macros ([\d.]+) mW, total ([\d.]+) mW$")


def window(path, name):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL idle_power: cannot read {path}: {error}")
        sys.exit(1)
    found = [match for match in map(RESULT.match, lines) if match and match.group(1) == name]
    if len(found) != 1:
        print(f"FAIL idle_power: {path} has no result line for the {name} window")
        sys.exit(1)
    match = found[0]
    return float(match.group(2)), float(match.group(3)), float(match.group(4)), float(match.group(5))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: power_ratio.py BUSY_LOG IDLE_LOG [TABLE]")
    busy = window(sys.argv[1], "busy")
    idle = window(sys.argv[2], "idle")
    if busy[2] <= 0:
        print("FAIL idle_power: the busy window draws no standard-cell power")
        return 1

    rows = [("busy", busy), ("idle", idle)]
    table = ["window,from_ns,to_ns,standard_cell_mw,macro_mw"]
    table += [f"{name},{start},{end},{cells:.4f},{macros:.4f}" for name, (start, end, cells, macros) in rows]
    if len(sys.argv) == 4:
        open(sys.argv[3], "w").write("\n".join(table) + "\n")
    print("\n".join(table))

    share = 100.0 * idle[2] / busy[2]
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} idle_power: idle {idle[2]:.3f} mW is {share:.1f}% of full-load {busy[2]:.3f} mW "
          f"in standard cells, SRAMs left out (limit {LIMIT_PCT}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
