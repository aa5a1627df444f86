#!/usr/bin/env python3
"""Idle and full-load power table from the two window sessions."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

KINDS = ("std", "sram")
COMPONENTS = ("internal", "switching", "leakage", "total")
BANKS = [f"u_bank{index}" for index in range(8)]
RESULT = re.compile(r"^RESULT power (\w+) ([\d.]+)-([\d.]+) ns: standard cells [\d.]+ mW, macros [\d.]+ mW, total [\d.]+ mW$")
PART = re.compile(r"^PART (\w+) (\S+) (std|sram) (\d+) ([-\d.e+]+) ([-\d.e+]+) ([-\d.e+]+) ([-\d.e+]+)$")
CLOCK = re.compile(r"^CLOCK (\w+) ([-\d.e+]+) (\w+)$")
GATE = re.compile(r"^GATE (\w+) (\S+) ([-\d.e+]+) ([-\d.e+]+) (\w+) ([-\d.e+]+) (\w+)$")
UNANNOTATED = re.compile(r"^unannotated\s+(\d+)$")
SRAM_COUNT = 40


def fail(message):
    print(f"FAIL power_figures: {message}")
    sys.exit(1)


def figure(text, name, path):
    found = re.findall(rf"^FIGURE {name} ([\d.]+)$", text, re.M)
    if not found:
        fail(f"{path} gives no FIGURE {name}")
    return float(found[-1])


def group_report(lines, path):
    """The block's groups from the JSON of the power check's own session."""
    try:
        start = lines.index("{")
        end = lines.index("}", start)
        groups = json.loads("\n".join(lines[start:end + 1]))
    except ValueError:
        fail(f"{path} holds no readable group report")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups or any(component not in groups[group] for component in COMPONENTS):
            fail(f"the group report of {path} lacks the {group} group")
    return {group: {component: 1e3 * value for component, value in values.items()}
            for group, values in groups.items()}


def read_window(path, name):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    results = [match for match in map(RESULT.match, lines) if match]
    if len(results) != 1 or results[0].group(1) != name:
        fail(f"{path} has no result line for the {name} window")
    window = {"from_ns": float(results[0].group(2)), "to_ns": float(results[0].group(3))}

    unannotated = [int(match.group(1)) for match in map(UNANNOTATED.match, lines) if match]
    if unannotated != [0]:
        fail(f"{path} does not show every pin annotated from the dump")

    window["groups"] = group_report(lines, path)

    parts = {}
    for match in filter(None, map(PART.match, lines)):
        if match.group(1) != name:
            fail(f"{path} holds a part of the {match.group(1)} window")
        values = dict(zip(COMPONENTS, map(float, match.group(5, 6, 7, 8))))
        values["cells"] = int(match.group(4))
        parts.setdefault(match.group(2), {})[match.group(3)] = values
    for part in BANKS + ["top"]:
        for kind in KINDS:
            if kind not in parts.get(part, {}):
                fail(f"{path} gives no {kind} power for {part}")
    window["parts"] = parts

    clocks = [match for match in map(CLOCK.match, lines) if match]
    if len(clocks) != 1 or clocks[0].group(3) not in ("vcd", "clock") or float(clocks[0].group(2)) <= 0:
        fail(f"{path} gives no activity for the clock port")
    period_ns = 2.0 / (float(clocks[0].group(2)) * 1e-9)
    cycles = (window["to_ns"] - window["from_ns"]) / period_ns
    if abs(cycles - round(cycles)) > 0.01:
        fail(f"the {name} window of {path} is not a whole number of {period_ns} ns cycles")
    window["period_ns"] = period_ns
    window["cycles"] = round(cycles)

    gates = {}
    for match in filter(None, map(GATE.match, lines)):
        if match.group(5) != "vcd" or match.group(7) != "vcd":
            fail(f"clock gate {match.group(2)} has no activity from the dump")
        gates[match.group(2).replace("\\", "")] = {
            "enable_high": float(match.group(4)),
            "open_share": min(1.0, float(match.group(6)) * period_ns * 1e-9 / 2.0),
        }
    if not gates:
        fail(f"{path} lists no clock gates")
    window["gates"] = gates
    return window


def check_sums(window, name):
    """The parts must add up to the block's groups."""
    groups = window["groups"]
    expected = {
        "std": {c: groups["Total"][c] - groups["Macro"][c] - groups["Pad"][c] for c in COMPONENTS},
        "sram": groups["Macro"],
    }
    for kind in KINDS:
        for component in COMPONENTS:
            added = sum(window["parts"][part][kind][component] for part in BANKS + ["top"])
            if abs(added - expected[kind][component]) > 1e-3 * abs(expected[kind][component]) + 1e-4:
                fail(f"the {kind} {component} power of the parts ({added:.4f} mW) is not the block's "
                     f"({expected[kind][component]:.4f} mW) in the {name} window")
    srams = sum(window["parts"][part]["sram"]["cells"] for part in BANKS + ["top"])
    if srams != SRAM_COUNT:
        fail(f"the {name} window counts {srams} SRAMs, not {SRAM_COUNT}")


def rows(window):
    """One bank (the mean of the eight), the top's own cells and the whole block."""
    parts = window["parts"]
    table = {}
    table["bank_mean"] = {kind: {c: sum(parts[bank][kind][c] for bank in BANKS) / len(BANKS) for c in COMPONENTS}
                          for kind in KINDS}
    table["top_own"] = {kind: {c: parts["top"][kind][c] for c in COMPONENTS} for kind in KINDS}
    table["block"] = {kind: {c: sum(parts[part][kind][c] for part in BANKS + ["top"]) for c in COMPONENTS}
                      for kind in KINDS}
    for bank in BANKS:
        table[bank] = {kind: {c: parts[bank][kind][c] for c in COMPONENTS} for kind in KINDS}
    return table


def gate_groups(busy, idle):
    """Clock gates by level and RTL instance, the indices of generate loops folded."""
    if set(busy["gates"]) != set(idle["gates"]):
        fail("the two windows list different clock gates")
    groups = {}
    for name in sorted(idle["gates"]):
        level, path = ("bank", name.split("/", 1)[1]) if "/" in name else ("top", name)
        path = re.sub(r"\[\d+\]", "[*]", path.removesuffix(".u_cell"))
        group = groups.setdefault((level, path), {"instances": 0, "closed_idle": 0, "idle": 0.0, "busy": 0.0,
                                                  "enable_high_idle": 0.0})
        group["instances"] += 1
        group["closed_idle"] += idle["gates"][name]["open_share"] == 0.0
        group["idle"] += idle["gates"][name]["open_share"]
        group["busy"] += busy["gates"][name]["open_share"]
        group["enable_high_idle"] = max(group["enable_high_idle"], idle["gates"][name]["enable_high"])
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--busy", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    busy = read_window(arguments.busy, "busy")
    idle = read_window(arguments.idle, "idle")
    windows_text = Path(arguments.windows).read_text()
    for name, window in (("busy", busy), ("idle", idle)):
        for edge in ("start", "end"):
            key = "from_ns" if edge == "start" else "to_ns"
            if figure(windows_text, f"{name}_{edge}_ns", arguments.windows) != window[key]:
                fail(f"the {name} session did not read the window that {arguments.windows} gives")
        check_sums(window, name)
    full_rows = rows(busy)
    idle_rows = rows(idle)
    gates = gate_groups(busy, idle)

    out = Path(arguments.out)
    with open(out / "power_figures.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["part", "window", "from_ns", "to_ns", "cycles"]
                        + [f"{kind}_{c}_mw" for kind in KINDS for c in COMPONENTS])
        for part in full_rows:
            for label, window, table in (("full_load", busy, full_rows), ("idle", idle, idle_rows)):
                writer.writerow([part, label, window["from_ns"], window["to_ns"], window["cycles"]]
                                + [f"{table[part][kind][c]:.4f}" for kind in KINDS for c in COMPONENTS])

    with open(out / "clock_gates.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "gate", "instances", "closed_idle", "open_share_idle", "open_share_full_load",
                         "enable_high_idle"])
        for (level, path), group in gates.items():
            count = group["instances"]
            writer.writerow([level, path, count, group["closed_idle"], f"{group['idle'] / count:.4f}",
                             f"{group['busy'] / count:.4f}", f"{group['enable_high_idle']:.4f}"])

    labels = {"bank_mean": "one bank (mean of 8)", "top_own": "top's own cells", "block": "whole block"}
    text = [
        "Thermal-CTX power at the typical corner (TT cell and SRAM views, 0.7 V, 25 C)",
        f"full load: {busy['from_ns']}-{busy['to_ns']} ns, {busy['cycles']} cycles of {busy['period_ns']:g} ns",
        f"idle:      {idle['from_ns']}-{idle['to_ns']} ns, {idle['cycles']} cycles",
        "",
    ]
    header = (f"{'':22}{'std int':>9}{'std sw':>9}{'std leak':>9}{'std tot':>9}"
              f"{'SRAM int':>10}{'SRAM sw':>9}{'SRAM leak':>10}{'SRAM tot':>9}")
    for label, table in (("full load (mW)", full_rows), ("idle (mW)", idle_rows)):
        text += [label, header]
        for part, title in labels.items():
            values = [table[part][kind][c] for kind in KINDS for c in COMPONENTS]
            text.append(f"{title:22}" + "".join(f"{value:9.3f}" for value in values[:4])
                        + f"{values[4]:10.3f}{values[5]:9.3f}{values[6]:10.3f}{values[7]:9.3f}")
        text.append("")
    for label, table in (("full load", full_rows), ("idle", idle_rows)):
        totals = [table[bank]["std"]["total"] for bank in BANKS]
        text.append(f"bank standard cells, {label}: {min(totals):.3f} to {max(totals):.3f} mW over the eight banks")
    for label, window in (("full load", busy), ("idle", idle)):
        groups = window["groups"]
        text.append(f"block standard cells, {label}: sequential {groups['Sequential']['total']:.3f}, "
                    f"combinational {groups['Combinational']['total']:.3f}, clock network {groups['Clock']['total']:.3f} mW")
    share = 100.0 * idle_rows["block"]["std"]["total"] / full_rows["block"]["std"]["total"]
    text.append(f"standard-cell idle power: {share:.1f}% of full load, whole block")
    text.append("SRAM figures rest on the typical-only SRAM views and are estimates.")
    text += ["", "clock gates closed in every cycle of the idle window"]
    for level in ("bank", "top"):
        members = {path: group for (group_level, path), group in gates.items() if group_level == level}
        closed = sum(group["closed_idle"] for group in members.values())
        total = sum(group["instances"] for group in members.values())
        text.append(f"{level}: {closed} of {total}")
        for path, group in members.items():
            if group["closed_idle"] != group["instances"]:
                text.append(f"  open at idle: {path}, {group['instances'] - group['closed_idle']} of "
                            f"{group['instances']}, passing {100.0 * group['idle'] / group['instances']:.1f}% of cycles")
    (out / "power_figures.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
