#!/usr/bin/env python3
"""Spare groups of one level's layout against the specification's figures.

Counts the spares by type, checks that every group is whole, fixed and tied,
and measures the largest Manhattan distance from any function cell to the
nearest spare of each type, and from any register of the units where fixes are
likely. The figures come from the level's settings (spare_cells,
spare_dense_units, spare_dense_reach, spare_base_reach, spare_min_groups).
"""

import argparse
import re
import sys

import numpy


def settings(path):
    text = open(path).read()
    values = {}
    for name in ("spare_cells", "spare_tie", "spare_dense_units", "spare_dense_reach",
                 "spare_base_reach", "spare_min_groups"):
        match = re.search(r"^set %s (\{[^}]*\}|\S+)" % name, text, re.M)
        if not match:
            raise SystemExit("FAIL spares: %s has no %s" % (path, name))
        values[name] = match.group(1).strip("{}").split()
    cells = values["spare_cells"]
    if len(cells) % 3:
        raise SystemExit("FAIL spares: spare_cells in %s is not kind, cell, count" % path)
    kinds = {cells[i]: (cells[i + 1], int(cells[i + 2])) for i in range(0, len(cells), 3)}
    return (kinds, values["spare_tie"][0], values["spare_dense_units"],
            float(values["spare_dense_reach"][0]), float(values["spare_base_reach"][0]),
            int(values["spare_min_groups"][0]))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Components as (name, master, x, y, status), and the pins of every net."""
    components = []
    nets = {}
    units = 1000.0
    section = None
    net = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = component.match(line)
                if match:
                    components.append((match.group(1), match.group(2), int(match.group(4)) / units,
                                       int(match.group(5)) / units, match.group(3)))
                elif line.lstrip().startswith("-"):
                    raise SystemExit("FAIL spares: unread component line in %s: %s" % (path, line.strip()))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = []
                    stripped = stripped[len(net) + 2:]
                if net is not None and not stripped.startswith("+"):
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                        nets[net].append((instance, pin))
                if stripped.endswith(";"):
                    net = None
    if not components:
        raise SystemExit("FAIL spares: no components in %s" % path)
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-used", type=int, default=0,
                        help="spares that a metal-only fix may have joined into the design")
    parser.add_argument("--table", help="write the figures here as CSV")
    args = parser.parse_args()

    kinds, tie, dense_units, dense_reach, base_reach, min_groups = settings(args.settings)
    sizes = lef_sizes(args.lef)
    components, nets = read_def(args.def_file)
    failures = []

    # spares by group and kind
    spare_name = re.compile(r"^spare_(\d+)_(.+?)(?:_(\d+))?$")
    groups = {}
    function = []
    dense = []
    for name, master, x, y, status in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        match = spare_name.match(name)
        if match:
            group = int(match.group(1))
            kind = match.group(2)
            groups.setdefault(group, []).append((name, kind, master, centre, status))
            continue
        if re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            continue
        function.append((name, centre))
        if re.match(r"^(DFF|SDF)", master) and name.split(".")[0] in dense_units:
            dense.append((name, centre))
    if not function:
        failures.append("no function cells in %s" % args.def_file)

    # every group whole, fixed and tied low, with its outputs open
    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith("spare_"):
                pins_of.setdefault(instance, []).append((net, pin))
    used = []
    expected = {kind: count for kind, (cell, count) in kinds.items()}
    positions = {kind: [] for kind in kinds}
    for group, members in sorted(groups.items()):
        found = {}
        for name, kind, master, centre, status in members:
            found[kind] = found.get(kind, 0) + 1
            if status != "FIXED":
                failures.append("%s is %s, not FIXED" % (name, status))
            if kind == "tie":
                if master != tie:
                    failures.append("%s is %s, not %s" % (name, master, tie))
                continue
            if kind not in kinds:
                failures.append("%s is of no kind in the settings" % name)
                continue
            if master != kinds[kind][0]:
                failures.append("%s is %s, not %s" % (name, master, kinds[kind][0]))
            tied = [net for net, pin in pins_of.get(name, []) if net == "spare_%d_low" % group]
            other = [net for net, pin in pins_of.get(name, []) if net != "spare_%d_low" % group]
            if other:
                used.append("%s (%s)" % (name, ", ".join(sorted(set(other)))))
                continue
            if not tied:
                failures.append("%s has no input on spare_%d_low" % (name, group))
            positions[kind].append((name, centre))
        for kind, count in expected.items():
            if found.get(kind, 0) != count:
                failures.append("group %d has %d of kind %s, not %d" % (group, found.get(kind, 0), kind, count))
        if found.get("tie", 0) != 1:
            failures.append("group %d has no tie cell" % group)
    for name in used:
        print("in use: %s" % name)
    if len(used) > args.max_used:
        failures.append("%d spares are joined to the design, more than %d" % (len(used), args.max_used))
    if len(groups) < min_groups:
        failures.append("%d groups, fewer than %d" % (len(groups), min_groups))

    # distances to the nearest spare of each kind
    rows = []
    cells_xy = numpy.array([centre for name, centre in function]) if function else numpy.zeros((0, 2))
    dense_xy = numpy.array([centre for name, centre in dense]) if dense else numpy.zeros((0, 2))
    for kind in kinds:
        available = positions[kind]
        if not available:
            failures.append("no %s spare is free" % kind)
            rows.append((kind, 0, float("inf"), "", float("inf"), ""))
            continue
        spares_xy = numpy.array([centre for name, centre in available])
        figures = []
        for points, names in ((cells_xy, function), (dense_xy, dense)):
            if len(points) == 0:
                figures += [0.0, ""]
                continue
            nearest = numpy.full(len(points), numpy.inf)
            for start in range(0, len(spares_xy), 64):
                block = spares_xy[start:start + 64]
                distance = (numpy.abs(points[:, None, 0] - block[None, :, 0]) +
                            numpy.abs(points[:, None, 1] - block[None, :, 1])).min(axis=1)
                nearest = numpy.minimum(nearest, distance)
            worst = int(nearest.argmax())
            figures += [float(nearest[worst]), names[worst][0]]
        rows.append((kind, len(available), figures[0], figures[1], figures[2], figures[3]))
        if figures[0] > base_reach:
            failures.append("%s: %s lies %.1f um from the nearest, over %.0f" % (kind, figures[1], figures[0], base_reach))
        if figures[2] > dense_reach:
            failures.append("%s: register %s lies %.1f um from the nearest, over %.0f" %
                            (kind, figures[3], figures[2], dense_reach))

    spare_count = sum(len(members) for members in groups.values())
    print("%s: %d groups, %d spare cells with their ties, beside %d function cells (%.2f%%)" %
          (args.level, len(groups), spare_count, len(function), 100.0 * spare_count / max(len(function), 1)))
    print("%-6s %6s %9s %9s" % ("kind", "free", "cells_um", "dense_um"))
    for kind, count, far, far_name, dense_far, dense_name in rows:
        print("%-6s %6d %9.1f %9.1f" % (kind, count, far, dense_far))
    if args.table:
        with open(args.table, "w") as table:
            table.write("level,kind,free,max_um_cells,max_um_dense_registers\n")
            for kind, count, far, far_name, dense_far, dense_name in rows:
                table.write("%s,%s,%d,%.2f,%.2f\n" % (args.level, kind, count, far, dense_far))

    if failures:
        for failure in failures[:40]:
            print("  " + failure)
        print("FAIL spares: %s, %d findings" % (args.level, len(failures)))
        return 1
    print("PASS spares: %s, %d groups within %.0f um of every cell and %.0f um of every register of %s" %
          (args.level, len(groups), base_reach, dense_reach, " ".join(dense_units)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
