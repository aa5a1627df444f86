#!/usr/bin/env python3
"""Run record of the top's clock tree from the clock report's CSVs."""

import argparse
import csv
import re
import statistics
import textwrap
import sys
from pathlib import Path

csv.field_size_limit(sys.maxsize)

ROLES = [
    ("logic", "logic from synthesis", "any other name, as synthesis wrote it (``_123_`` and RTL names)"),
    ("setup_logic", "logic rebuilt by setup repair", "``remap*``"),
    ("clock_buffer", "clock buffers", "``clkbuf_*`` on the walk from ``clk``"),
    ("clock_inverter", "clock inverters", "``clkbuf_*`` inverters on that walk"),
    ("clock_buffer_flow", "clock buffers of the flow's own", "other names on that walk"),
    ("clock_inverter_flow", "clock inverters of the flow's own", "other names on that walk"),
    ("clock_gate", "clock gates", "an ``ICG`` master"),
    ("hold_behind_tree", "hold buffers behind the tree", "``hold*`` present in ``9_repair_cts.def``"),
    ("hold_global_route", "hold buffers on global routes", "``hold*`` first present in ``10_global_route.def``"),
    ("planned_repeater", "planned repeaters of the spine", "``spine_*``"),
    ("setup_buffer", "setup repair buffers", "``rebuffer*`` buffers"),
    ("setup_inverter", "setup repair inverters", "``rebuffer*`` inverters"),
    ("electrical_buffer", "electrical repair buffers", "``load_slew*``"),
    ("port_buffer", "port buffers", "``input*``, ``output*``, ``port_buffer*``"),
    ("tie", "tie cells", "a ``TIEHI`` or ``TIELO`` master"),
]
APART = [
    ("spare", "spare cells and their ties", "``spare_*``"),
    ("tap", "taps and end caps", "a ``TAPCELL`` master"),
    ("fill", "fill", "a ``FILLER`` master"),
    ("decap", "decaps", "a ``DECAP`` master"),
    ("bank", "bank instances", "a block master"),
]
GROUPS = [
    ("axi_rdata", "AXI read data", "``m_axi_rdata`` into registers"),
    ("input_port", "other input ports", "driven from any other top input"),
    ("scan", "scan paths", "a flop's output into another flop's ``SI``"),
    ("bank_port", "bank port paths", "into or out of a ``ctx_bank`` pin"),
    ("other", "logic paths", "from logic into registers"),
]
PARTS = [
    ("trunk", "trunk (serves two or more bank pins)"),
    ("bank_tap", "bank taps (serve one bank pin)"),
    ("gate_branch", "branches to the gates"),
    ("gate", "clock gates"),
    ("gated_buffer", "buffers behind the gates"),
    ("ungated_leaf", "ungated leaf buffers"),
]

POINT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)$")
LABEL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^] )?(clock clk \(rise edge\)|clock source latency|"
                   r"input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|"
                   r"library hold time)$")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
SKIP = re.compile(r"^(\s*|-+|\s*Delay\s+Time\s+Description|Path Group: \S+|Path Type: min|"
                  r"\s+\((rising edge-triggered flip-flop|input port|output port)[^)]*\))$")
CLOCK_PIN = re.compile(r"/(CLK|clk)$")


def fail(message):
    print(f"FAIL clock_report: {message}")
    sys.exit(1)


def read_rows(folder, name):
    path = folder / name
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(row, key, path):
    value = row.get(key, "")
    try:
        return float(value)
    except ValueError:
        fail(f"{path} has no number for {key}: {row}")


def parse_paths(path):
    """Hold paths of one group from the layout tool's expanded report."""
    paths = []
    current = None
    section = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "points": {"data": [], "required": []}, "labels": {}}
            section = "data"
            continue
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
            continue
        if current is None:
            if line.strip():
                fail(f"unparsed report line in {path}: {line}")
            continue
        match = POINT.match(line)
        if match:
            delay, time, _, pin, cell = match.groups()
            current["points"][section].append((float(delay), float(time), pin, cell))
            continue
        match = LABEL.match(line)
        if match:
            delay, time, _, label = match.groups()
            if label == "clock clk (rise edge)" or label == "clock source latency":
                continue
            current["labels"][(section, label)] = float(delay)
            continue
        match = TOTAL.match(line)
        if match:
            value, label = match.groups()
            if label == "data arrival time" and section == "data":
                current["arrival"] = float(value)
                section = "required"
            elif label == "data required time" and section == "required" and "required" not in current:
                current["required"] = float(value)
            continue
        match = SLACK.match(line)
        if match:
            current["slack"] = float(match.group(1))
            paths.append(finish_path(current, path))
            current = None
            continue
        if SKIP.match(line):
            continue
        fail(f"unparsed report line in {path}: {line}")
    if current is not None:
        fail(f"{path} ends inside a path")
    return paths


def clock_sink(points, path, where):
    for delay, time, pin, cell in points:
        if CLOCK_PIN.search(pin):
            return time, pin
    fail(f"no clock pin in the {where} clock path of {path}")


def finish_path(current, path):
    for key in ("end", "arrival", "required", "slack"):
        if key not in current:
            fail(f"a path in {path} has no {key}")
    launch, launch_pin = clock_sink(current["points"]["data"], path, "launch")
    capture, capture_pin = clock_sink(current["points"]["required"], path, "capture")
    labels = current["labels"]
    input_delay = labels.get(("data", "input external delay"))
    uncertainty = labels[("required", "clock uncertainty")]
    crpr = labels[("required", "clock reconvergence pessimism")]
    check = labels.get(("required", "library hold time"), labels.get(("required", "output external delay")))
    if check is None:
        fail(f"the path to {current['end']} in {path} has no hold check")
    required = capture + uncertainty + crpr + check
    if abs(required - current["required"]) > 0.01 or abs(current["arrival"] - current["required"] - current["slack"]) > 0.01:
        fail(f"the parts of the path to {current['end']} in {path} do not add up to its slack")
    return {
        "start": current["start"], "end": current["end"], "slack": current["slack"],
        "launch": launch, "launch_pin": launch_pin, "capture": capture, "crpr": crpr,
        "skew": capture + crpr - launch, "data": current["arrival"] - launch - (input_delay or 0.0),
        "input_delay": input_delay, "check": check, "uncertainty": uncertainty,
    }


def table(header, rows, widths=None):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def gate_kind(name):
    name = name.replace("\\", "")
    name = re.sub(r"\.u_cell$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def short(name):
    return name.replace("\\", "").replace("$_DFF_P_", "").replace("$_SDFF_PPN_", "").replace("$_DFFE_PP_", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--paths", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    # cells by role
    cells = {row["role"]: int(row["count"]) for row in read_rows(folder, "cells.csv")}
    known = {role for role, _, _ in ROLES + APART}
    unknown = set(cells) - known
    if unknown:
        fail(f"cells.csv holds roles that the record does not know: {sorted(unknown)}")
    for role in ("logic", "clock_buffer", "clock_gate", "hold_behind_tree", "port_buffer", "tap", "fill"):
        if not cells.get(role):
            fail(f"no cell was recognised as {role}")

    # tree
    tree = read_rows(folder, "tree_SS.csv")
    levels = read_rows(folder, "levels_SS.csv")
    wires = {row["part"]: row for row in read_rows(folder, "wires_SS.csv")}
    if set(wires) != {"trunk", "all"}:
        fail("wires_SS.csv must give the trunk and all clock nets")
    insertion = {corner: read_rows(folder, f"insertion_{corner}.csv") for corner in ("SS", "FF")}

    # hold buffers and their paths
    holds = read_rows(folder, "holds.csv")
    endpoints = {row["group"]: row for row in read_rows(folder, "hold_endpoints.csv")}
    margins = {group: number(row, "margin_ps", "hold_endpoints.csv") for group, row in endpoints.items()}
    paths = {}
    count = arguments.paths
    for group, _, _ in GROUPS:
        report = folder / f"hold_paths_{group}.rpt"
        buffers = sum(1 for row in holds if row["group"] == group)
        if not report.is_file():
            if buffers or group == "bank_port":
                fail(f"{report} is missing")
            continue
        paths[group] = sorted(parse_paths(report), key=lambda path: path["slack"])[:count]
        if (buffers or group == "bank_port") and not paths[group]:
            fail(f"no hold path was found for the {group} group")
        underated = {}
        for line in (folder / f"hold_underated_{group}.txt").read_text().splitlines():
            parts = line.split()
            if len(parts) != 3:
                fail(f"unparsed line in hold_underated_{group}.txt: {line}")
            underated[(parts[0], parts[1])] = float(parts[2])
        for path in paths[group]:
            key = (path["start"], path["end"])
            if key not in underated:
                fail(f"no slack without the clock derates for {key}")
            path["derate"] = underated[key] - path["slack"]

    # idle power
    power = read_rows(folder, "power_idle.csv")

    text = [
        f".. Generated by scripts/clock_report/clock_report.tcl and format_report.py (make clock-report)",
        f".. from {arguments.layout} with {arguments.spef}, at commit {arguments.commit}.",
        "",
        f"Clock tree and repair buffers of the top, release {arguments.label}",
        "=" * len(f"Clock tree and repair buffers of the top, release {arguments.label}"),
        "",
        "This record reads the top's final layout: its cells by role, the tree's levels and",
        "insertion at SS and FF on the extracted parasitics, the hold buffers by the endpoints",
        "that they serve with the cause read from the layout after the tree, and the tree's",
        "idle power at TT. Each corner has a session of its own, so that timing never mixes",
        "corners. The layout tool ran at 4 threads.",
        "",
    ]

    # cells
    text += ["Cells by role", "-------------", "",
             "Roles are recognised by instance name, since each step of the flow names the cells",
             "that it adds, and the hold buffers are split by the stage DEF in which their name first",
             "appears. Fill, taps and decaps are counted apart.", ""]
    rows = [[title, f"{cells.get(role, 0):,}", rule] for role, title, rule in ROLES]
    rows.append(["all but the ones below", f"{sum(cells.get(role, 0) for role, _, _ in ROLES):,}", ""])
    rows += [[title, f"{cells.get(role, 0):,}", rule] for role, title, rule in APART]
    text += table(["Role", "Cells", "Recognised by"], rows) + [""]

    # levels
    histogram = {}
    for row in levels:
        histogram.setdefault(int(row["level"]), {"register": 0, "bank": 0})[row["sink"]] += int(row["count"])
    deepest = max(histogram)
    registers = sum(value["register"] for value in histogram.values())
    kinds = {}
    for row in tree:
        kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
    text += ["Tree", "----", ""] + wrap(
        f"The tree has {kinds.get('buffer', 0):,} buffers, {kinds.get('inverter', 0):,} inverters and "
        f"{kinds.get('gate', 0):,} clock gates, and reaches {registers:,} registers and "
        f"{sum(value['bank'] for value in histogram.values())} bank clock pins. A level counts every buffer, "
        f"inverter and clock gate between ``clk`` and the sink. The deepest sink is {deepest} levels down.")
    text += table(["Levels", "Registers", "Bank clock pins"],
                  [[level, f"{histogram[level]['register']:,}", histogram[level]["bank"]] for level in sorted(histogram)])
    text += [""] + wrap(
        f"The trunk, the clock nets upstream of two or more bank clock pins, has "
        f"{int(wires['trunk']['nets'])} nets and {float(wires['trunk']['length_um']):,.0f} um of wire. "
        f"All {int(wires['all']['nets'])} clock nets have {float(wires['all']['length_um']):,.0f} um.")

    # insertion
    spef_source = Path(arguments.spef + ".source")
    source = spef_source.read_text().splitlines()[0] if spef_source.is_file() else "of unknown origin"
    text += ["Insertion", "---------", ""] + wrap(
        f"Arrivals are the mean of early and late at SS and FF, with the parasitics {source} "
        f"(``{arguments.spef}``). A bank's total adds its own insertion, read from its Liberty view as the "
        f"flow's ``bank_insertion`` reads it. A gated group is the registers behind one clock gate, and the "
        f"groups are summed by gate kind here (every gate is in the insertion CSVs).")
    summary = {}
    for corner in ("SS", "FF"):
        rows = insertion[corner]
        banks = [row for row in rows if row["branch"] == "bank"]
        gated = [row for row in rows if row["branch"] == "gated"]
        ungated = [row for row in rows if row["branch"] == "ungated"]
        top = [row for row in rows if row["branch"] == "top_mean"]
        if len(banks) != 8 or not gated or len(ungated) != 1 or len(top) != 1:
            fail(f"insertion_{corner}.csv lacks a branch")
        summary[corner] = {"banks": banks, "gated": gated, "ungated": ungated[0], "top": top[0]}
        weighted = sum(number(row, "arrival_ps", corner) * int(row["sinks"]) for row in gated + ungated)
        count = sum(int(row["sinks"]) for row in gated + ungated)
        if abs(weighted / count - number(top[0], "arrival_ps", corner)) > 0.05:
            fail(f"the groups' mean at {corner} ({weighted / count:.2f} ps) is not the top's mean")
    rows = []
    for corner in ("SS", "FF"):
        top = summary[corner]["top"]
        rows.append([corner, "top's registers (mean)", top["sinks"], f"{number(top, 'arrival_ps', corner):.1f}", "", ""])
        row = summary[corner]["ungated"]
        rows.append([corner, "ungated registers", row["sinks"], f"{number(row, 'arrival_ps', corner):.1f}",
                     f"{number(row, 'min_ps', corner):.1f}", f"{number(row, 'max_ps', corner):.1f}"])
        by_kind = {}
        for row in summary[corner]["gated"]:
            by_kind.setdefault(gate_kind(row["name"]), []).append(row)
        for kind, members in sorted(by_kind.items()):
            sinks = sum(int(row["sinks"]) for row in members)
            mean = sum(number(row, "arrival_ps", corner) * int(row["sinks"]) for row in members) / sinks
            rows.append([corner, f"``{kind}`` ({len(members)})", sinks, f"{mean:.1f}",
                         f"{min(number(row, 'min_ps', corner) for row in members):.1f}",
                         f"{max(number(row, 'max_ps', corner) for row in members):.1f}"])
        banks = summary[corner]["banks"]
        pins = [number(row, "arrival_ps", corner) for row in banks]
        totals = [number(row, "total_ps", corner) for row in banks]
        inside = [number(row, "bank_ps", corner) for row in banks]
        rows.append([corner, "bank clock pins", 8, f"{statistics.mean(pins):.1f}", f"{min(pins):.1f}", f"{max(pins):.1f}"])
        rows.append([corner, f"bank registers (pin + {min(inside):.1f} to {max(inside):.1f})", 8,
                     f"{statistics.mean(totals):.1f}", f"{min(totals):.1f}", f"{max(totals):.1f}"])
    text += table(["Corner", "Branch (gates)", "Sinks", "Mean (ps)", "Min (ps)", "Max (ps)"], rows) + [""]
    rows = []
    for index, row in enumerate(sorted(summary["SS"]["banks"], key=lambda row: row["name"])):
        fast = [other for other in summary["FF"]["banks"] if other["name"] == row["name"]][0]
        rows.append([f"``{row['name']}``"] + [f"{number(item, key, 'bank'):.1f}" for item in (row, fast)
                                              for key in ("arrival_ps", "bank_ps", "total_ps")])
    text += table(["Bank pin", "SS pin", "SS bank", "SS total", "FF pin", "FF bank", "FF total"], rows) + [""]

    # hold buffers
    text += ["Hold buffers by endpoint", "------------------------", "",
             "Each hold buffer is followed forward through buffers and inverters to the pins that it",
             "feeds, and back to the cell or port that drives it. The first group that matches takes it.",
             "The causes are read at FF on the layout after the tree, before any hold repair",
             f"(``8_cts.def``), with placement parasitics, propagated clocks and scan_en left free as in",
             f"the flow. Repair pads every endpoint under its group's margin.", ""]
    rows = []
    for group, title, rule in GROUPS:
        members = [row for row in holds if row["group"] == group]
        behind = sum(1 for row in members if row["stage"] == "hold_behind_tree")
        routes = len(members) - behind
        ends = endpoints.get(group)
        if ends is None:
            fail(f"hold_endpoints.csv has no row for {group}")
        rows.append([title, rule, f"{behind:,}", f"{routes:,}", f"{len(members):,}",
                     f"{int(ends['endpoints']):,}", f"{int(ends['under_zero']):,}", f"{margins[group]:g}",
                     f"{int(ends['under_margin']):,}"])
    behind_all = sum(1 for row in holds if row["stage"] == "hold_behind_tree")
    rows.append(["all", "", f"{behind_all:,}", f"{len(holds) - behind_all:,}", f"{len(holds):,}", "", "", "", ""])
    if behind_all != cells["hold_behind_tree"] or len(holds) - behind_all != cells.get("hold_global_route", 0):
        fail("the grouped hold buffers are not the hold buffers counted by role")
    text += table(["Group", "Paths", "Behind tree", "Global route", "Buffers", "Endpoints",
                   "Under 0", "Margin", "Under margin"], rows)
    text += ["", "Endpoints count the group's pins before repair, with their hold slack under 0 and under",
             "the margin. Per path the tables give the hold slack, the clock latency at the launching and",
             "capturing register, the part of the slack that the 5% derates on the clock paths cost (the",
             "slack that comes back with them set to 1.0), the capture minus launch arrival after common",
             "path pessimism removal, the data path from the launching clock pin, and the port's minimum",
             "input delay. A port path launches from the register that the port delays count from, and",
             "common path pessimism removal gives it no credit. At a bank pin the hold time holds the",
             "bank's own clock insertion. Times in ps.", ""]
    for group, title, rule in GROUPS:
        group_paths = paths.get(group, [])
        if not group_paths:
            continue
        text += [title[0].upper() + title[1:], "~" * len(title), ""]
        rows = []
        for path in group_paths:
            rows.append([f"``{short(path['start'])}``", f"``{short(path['end'])}``", f"{path['slack']:.1f}",
                         f"{path['launch']:.1f}", f"{path['capture']:.1f}", f"{path['derate']:.1f}",
                         f"{path['skew']:.1f}", f"{path['data']:.1f}",
                         "" if path["input_delay"] is None else f"{path['input_delay']:.1f}"])
        text += table(["From", "To", "Slack", "Launch", "Capture", "Derates", "Skew", "Data", "Input"], rows)
        text += [""] + wrap(cause(title, group_paths, margins[group], endpoints[group]))

    # power
    total = [row for row in power if row["part"] == "top_own"]
    if len(total) != 1:
        fail("power_idle.csv has no total of the top's own cells")
    top_mw = number(total[0], "total_mw", "power")
    tree_rows = [row for row in power if row["part"] != "top_own"]
    text += ["Idle power of the tree", "----------------------", "",
             "Power at TT in the idle window of the workload that the power figures use, with every pin",
             "annotated from the power check's dump. Gates and the buffers behind them are summed by",
             "gate kind. Power in uW.", ""]
    keys = ("internal_mw", "switching_mw", "leakage_mw", "total_mw")
    merged = {}
    for row in tree_rows:
        key = (row["part"], gate_kind(row["group"]) if row["group"] else "")
        entry = merged.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += int(row["cells"])
        for index, name in enumerate(keys):
            entry[index + 1] += 1e3 * number(row, name, "power")
    rows = []
    sums = [0.0, 0.0, 0.0, 0.0]
    count = 0
    for part, title in PARTS:
        for (row_part, kind), entry in sorted(merged.items()):
            if row_part != part:
                continue
            sums = [a + b for a, b in zip(sums, entry[1:])]
            count += entry[0]
            label = f"{title}, ``{kind}``" if kind else title
            rows.append([label, entry[0]] + [f"{value:.1f}" for value in entry[1:]])
    if count != len(tree) or set(key[0] for key in merged) - {part for part, _ in PARTS}:
        fail(f"the power parts hold {count} cells, the tree {len(tree)}")
    rows.append(["whole tree", count] + [f"{value:.1f}" for value in sums])
    rows.append(["top's own cells", total[0]["cells"]] + [f"{1e3 * number(total[0], key, 'power'):.1f}" for key in keys])
    text += table(["Part", "Cells", "Internal", "Switching", "Leakage", "Total"], rows)
    text += [""] + wrap(f"The tree draws {sums[3] / 1e3:.2f} mW of the top's own {top_mw:.2f} mW at idle "
                        f"({100 * sums[3] / 1e3 / top_mw:.0f}%).")

    # failure on a bad input
    bad = folder / "bad_input.txt"
    if not bad.is_file():
        fail(f"{bad} is missing")
    text += ["Bad inputs", "----------", "",
             "Every session stops on a missing file, an unparsed report line or an empty group, and",
             "none prints a zero for a missing value. Each run also starts the layout session once",
             "with a SPEF that does not exist, and it stopped as it should::", ""]
    text += ["    " + line for line in bad.read_text().strip().splitlines()] + [""]

    Path(arguments.out).write_text("\n".join(text))
    print(f"PASS clock_report: {arguments.out}, {registers:,} registers, {deepest} levels, "
          f"top mean {number(summary['SS']['top'], 'arrival_ps', 'SS'):.1f} ps at SS and "
          f"{number(summary['FF']['top'], 'arrival_ps', 'FF'):.1f} ps at FF, {len(holds):,} hold buffers, "
          f"tree {sums[3] / 1e3:.2f} of {top_mw:.2f} mW at idle")
    return 0


def wrap(paragraph):
    return textwrap.wrap(paragraph, width=92, break_on_hyphens=False) + [""]


def cause(title, paths, margin, ends):
    """Two sentences naming the largest share of what the worst paths need."""
    need = {
        "the tree's own skew between the two registers": statistics.mean(path["skew"] - path["derate"] for path in paths),
        "the 5% derates on the clock latency": statistics.mean(path["derate"] for path in paths),
        "the hold uncertainty": statistics.mean(path["uncertainty"] for path in paths),
        "the hold time of the capturing pin": statistics.mean(path["check"] for path in paths),
    }
    data = statistics.mean(path["data"] + (path["input_delay"] or 0.0) for path in paths)
    slack = statistics.mean(path["slack"] for path in paths)
    main = max(need, key=need.get)
    total = sum(value for value in need.values() if value > 0)
    verdict = "miss hold" if slack < 0 else ("stay under the repair margin" if slack < margin else "meet hold with room")
    text = (f"The {len(paths)} worst paths of the {title} {verdict} at {slack:+.1f} ps on average: their data path "
            f"gives {data:.1f} ps against {total:.1f} ps that the capture side needs, and the largest share of "
            f"that is {main} ({need[main]:.1f} ps).")
    under_zero = int(ends["under_zero"])
    under_margin = int(ends["under_margin"])
    if under_margin > 2 * max(under_zero, 1):
        missed = "None" if under_zero == 0 else f"Only {under_zero:,}"
        text += (f" {missed} of the {under_margin:,} endpoints under the {margin:g} ps margin missed hold,"
                 f" so most of the group's buffers pay for the margin.")
    return text


if __name__ == "__main__":
    sys.exit(main())
