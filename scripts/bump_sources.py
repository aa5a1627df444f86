#!/usr/bin/env python3
"""Write the modelled bumps of the top into its sign-off configuration.

    scripts/bump_sources.py build/top/2_pdn.def signoff/thermal_ctx_common.toml

The bumps stand on a checkerboard: each rail has a bump every 50 um in both
directions, and the VSS bumps sit 25 um from the VDD bumps in x and y. The map
is centred on the die. A bump is a 16 um pad, joined to every M9 strap of its
own net that lies wholly under it, and it feeds each such strap at three
points 6 um apart along the strap. The strap positions are read from the DEF,
so the file follows the grid.
"""

import re
import sys

BUMP_PITCH = 50.0
PAD = 16.0
FEED_STEP = 6.0
BEGIN = "# bump sources, written by scripts/bump_sources.py\n"
END = "# end of bump sources\n"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for net in ("VDD", "VSS"):
        match = re.search(r"\n\s+- %s \(.*?;\n" % net, special, re.S)
        if not match:
            sys.exit(f"bump_sources: no special net {net} in {path}")
        found = {}
        for width, x0, y0, x1, y1 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", match.group(0)):
            if x1 not in ("*", x0):
                continue
            found[int(x0) / units] = int(width) / units
        if not found:
            sys.exit(f"bump_sources: {net} has no upright M9 straps in {path}")
        straps[net] = sorted(found.items())
    return die, straps


def bump_map(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int((width - PAD) // BUMP_PITCH) + 1
    rows = int((height - PAD) // BUMP_PITCH) + 1
    x0 = die[0] + (width - (columns - 1) * BUMP_PITCH) / 2
    y0 = die[1] + (height - (rows - 1) * BUMP_PITCH) / 2
    bumps = {"VDD": [], "VSS": []}
    for i in range(columns):
        for j in range(rows):
            bumps["VDD"].append((x0 + i * BUMP_PITCH, y0 + j * BUMP_PITCH))
    half = BUMP_PITCH / 2
    for i in range(columns - 1):
        for j in range(rows - 1):
            bumps["VSS"].append((x0 + half + i * BUMP_PITCH, y0 + half + j * BUMP_PITCH))
    return bumps


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2].strip())
    die, straps = read_def(sys.argv[1])
    lines = [BEGIN]
    for net, bumps in bump_map(die).items():
        points = []
        for bx, by in bumps:
            under = [x for x, w in straps[net] if abs(x - bx) + w / 2 <= PAD / 2]
            if not under:
                sys.exit(f"bump_sources: the {net} bump at ({bx:.3f}, {by:.3f}) covers no strap of its net")
            for x in under:
                for step in (-1, 0, 1):
                    points.append(f'["M9", {x:.3f}, {by + step * FEED_STEP:.3f}]')
        lines.append(f"sources.{net} = [\n")
        for k in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[k:k + 4]) + ",\n")
        lines.append("]\n")
    lines.append(END)

    config = open(sys.argv[2]).read()
    if BEGIN not in config or END not in config:
        sys.exit(f"bump_sources: {sys.argv[2]} has no bump source block to replace")
    head, rest = config.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    open(sys.argv[2], "w").write(head + "".join(lines) + tail)


if __name__ == "__main__":
    main()
