#!/usr/bin/env python3
"""Joins the flat timing sessions into one port table and a summary by bus."""

import csv
import re
import sys
from pathlib import Path

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]
RESULT = re.compile(r"^RESULT flat (\w+) (\w+): setup (-?[\d.]+) ps, hold (-?[\d.]+) ps, (\d+) bank pins, clock (.*), top parasitics (.*)$")


def fail(text):
    print(f"FAIL flat_timing: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: flat_summary.py FOLDER")
    folder = Path(sys.argv[1])

    results = {}
    rows = []
    for mode, corner in SESSIONS:
        log = folder / f"{mode}_{corner}.log"
        table = folder / f"{mode}_{corner}.csv"
        if not log.exists() or not table.exists():
            fail(f"the {mode} {corner} session left no {log.name} or {table.name}")
        lines = [RESULT.match(line) for line in log.read_text().splitlines()]
        lines = [line for line in lines if line]
        if len(lines) != 1:
            fail(f"{log.name} has no result line")
        found = lines[0]
        results[mode, corner] = (float(found.group(3)), float(found.group(4)), found.group(6), found.group(7))
        with open(table) as stream:
            session_rows = list(csv.DictReader(stream))
        if len(session_rows) != int(found.group(5)):
            fail(f"{table.name} has {len(session_rows)} rows for {found.group(5)} bank pins")
        rows += session_rows

    # one row for each instance, port, mode and corner
    with open(folder / "port_slack.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    # worst slack of each bus over the eight instances
    buses = {}
    for row in rows:
        bus = re.sub(r"\[\d+\]$", "", row["port"])
        key = (bus, row["direction"], row["mode"], row["corner"])
        entry = buses.setdefault(key, {"setup": None, "hold": None, "setup_at": "", "hold_at": ""})
        for side in ("setup", "hold"):
            value = row[f"{side}_ps"]
            if value == "":
                continue
            value = float(value)
            if entry[side] is None or value < entry[side]:
                entry[side] = value
                entry[f"{side}_at"] = f"{row['instance']}/{row['port']}"

    lines = []
    for (mode, corner), (setup, hold, clocking, parasitics) in results.items():
        lines.append(f"{mode} {corner}: worst setup {setup:.1f} ps, worst hold {hold:.1f} ps")
    lines.append(f"clock {results['func', 'SS'][2]}")
    lines.append(f"top parasitics {results['func', 'SS'][3]}")
    lines.append("")
    lines.append(f"{'bus':18} {'dir':6} {'mode':5} {'corner':6} {'setup_ps':>9} {'hold_ps':>9}  worst setup at")
    for (bus, direction, mode, corner), entry in sorted(buses.items()):
        setup = "-" if entry["setup"] is None else f"{entry['setup']:.1f}"
        hold = "-" if entry["hold"] is None else f"{entry['hold']:.1f}"
        lines.append(f"{bus:18} {direction:6} {mode:5} {corner:6} {setup:>9} {hold:>9}  {entry['setup_at']}")
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))

    worst_setup = min(value[0] for value in results.values())
    worst_hold = min(value[1] for value in results.values())
    port_values = [float(row[f"{side}_ps"]) for row in rows for side in ("setup", "hold") if row[f"{side}_ps"] != ""]
    worst_port = min(port_values)
    verdict = "PASS" if min(worst_setup, worst_hold, worst_port) >= 0 else "FAIL"
    print(f"{verdict} flat_timing: setup {worst_setup:.1f} ps, hold {worst_hold:.1f} ps, worst bank port {worst_port:.1f} ps "
          f"over func and shift at SS and FF ({results['func', 'SS'][3]})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
