#!/usr/bin/env python3
# ============================================================================
# wire_by_unit.py : placed wire length and fanout by unit
# ============================================================================
"""usage: flow/wire_by_unit.py <placed.json> [depth]

Sums the half-perimeter wire length of every placed net by the hierarchical
prefix of its name (depth levels, three by default) and lists the nets with
the most sinks. Global clock nets are left out."""
import json
import re
import sys
from collections import defaultdict


def bel_xy(cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        return None
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        raise RuntimeError(f"BEL not parsed: {bel}")
    return int(match.group(1)), int(match.group(2))


def unit_of(name, depth):
    name = name.lstrip("\\$")
    parts = re.split(r"\.", name)
    parts = [re.sub(r"\[\d+\]$", "", p) for p in parts[:-1]] or ["(top)"]
    return ".".join(parts[:depth])


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    depth = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    design = json.load(open(sys.argv[1]))
    module = next(iter(design["modules"].values()))

    points = defaultdict(list)
    unplaced = 0
    for cell in module["cells"].values():
        xy = bel_xy(cell)
        if xy is None:
            unplaced += 1
            continue
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    points[bit].append(xy)

    by_unit = defaultdict(lambda: [0, 0])
    fanout = []
    total = 0
    for name, net in module["netnames"].items():
        if "ECP5_IS_GLOBAL" in net.get("attributes", {}):
            continue
        for bit in net["bits"]:
            if not isinstance(bit, int) or bit not in points or len(points[bit]) < 2:
                continue
            xs = [p[0] for p in points[bit]]
            ys = [p[1] for p in points[bit]]
            length = max(xs) - min(xs) + max(ys) - min(ys)
            unit = unit_of(name, depth)
            by_unit[unit][0] += length
            by_unit[unit][1] += 1
            total += length
            fanout.append((len(points[bit]) - 1, length, name))
            points.pop(bit)

    if total == 0:
        sys.exit("wire_by_unit: no placed nets found")
    print(f"placed nets' half-perimeter length {total} tiles, {unplaced} cells without a BEL")
    print(f"{'unit':60s} {'length':>9s} {'share':>6s} {'nets':>7s}")
    for unit, (length, count) in sorted(by_unit.items(), key=lambda item: -item[1][0])[:25]:
        print(f"{unit:60s} {length:9d} {100.0 * length / total:5.1f}% {count:7d}")
    print("nets with the most sinks")
    for sinks, length, name in sorted(fanout, reverse=True)[:12]:
        print(f"  {sinks:6d} sinks {length:5d} tiles  {name}")


if __name__ == "__main__":
    main()
