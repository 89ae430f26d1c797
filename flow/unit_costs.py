#!/usr/bin/env python3
# ============================================================================
# unit_costs.py : LUT, FF and EBR totals by unit
# ============================================================================
"""Sum a hierarchical Yosys stat (flow/synth_units.tcl) by unit.

usage: unit_costs.py <stat_units.txt> <top>

Each module's own cells are added to those of its submodules, and the
engine's children are listed one level further down.
"""
import re
import sys

KINDS = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD")


def fail(message):
    print(f"unit_costs.py: {message}", file=sys.stderr)
    sys.exit(1)


def parse(path):
    modules = {}
    name = None
    in_children = False
    in_cells = False
    with open(path) as stat:
        for line in stat:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                name = header.group(1)
                in_children = False
                if name == "design hierarchy":
                    name = None
                    continue
                modules[name] = {"cells": {}, "children": {}}
                in_cells = False
                continue
            if name is None:
                continue
            fields = line.split()
            if len(fields) == 2 and fields[0].isdigit():
                count, what = int(fields[0]), fields[1]
                if what == "submodules":
                    in_children = True
                elif in_children:
                    modules[name]["children"][what] = count
                elif what not in ("wires", "cells", "ports", "memories", "processes") and \
                        not what.startswith("public") and in_cells:
                    modules[name]["cells"][what] = count
                if what == "cells":
                    in_cells = True
    return modules


def total(modules, name, memo):
    if name in memo:
        return memo[name]
    if name not in modules:
        fail(f"module {name} has no section in the stat")
    sums = dict(modules[name]["cells"])
    for child, count in modules[name]["children"].items():
        for kind, value in total(modules, child, memo).items():
            sums[kind] = sums.get(kind, 0) + count * value
    memo[name] = sums
    return sums


def short(name):
    name = re.sub(r"^\$paramod\$?[0-9a-f]*\\", "", name)
    return re.sub(r"\\.*$", "", name)


def main():
    if len(sys.argv) != 3:
        fail("usage: unit_costs.py <stat_units.txt> <top>")
    modules = parse(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        fail(f"top {top} not found")
    memo = {}
    grand = total(modules, top, memo)
    if grand.get("LUT4", 0) == 0:
        fail("no LUT4 in the top total")
    if not any(m["children"] for m in modules.values()):
        fail("no submodules found; the stat is not hierarchical")

    rows = []

    def add(label, name, count, depth):
        sums = total(modules, name, memo)
        rows.append((("  " * depth) + label, count,
                     count * sums.get("LUT4", 0), count * sums.get("CCU2C", 0),
                     count * sums.get("TRELLIS_FF", 0),
                     count * sums.get("TRELLIS_DPR16X4", 0), count * sums.get("DP16KD", 0)))

    def walk(name, count, depth):
        # parameter variants of one module with equal totals count as one unit
        groups = {}
        for child, number in sorted(modules[name]["children"].items()):
            label = short(child)
            if label in ("ecc_secded_enc", "ecc_secded_dec", "ram_lut", "ram_sdp", "sync_bit"):
                continue
            key = (label, tuple(sorted(total(modules, child, memo).items())))
            groups.setdefault(key, [child, 0])[1] += number
        for (label, _), (child, number) in groups.items():
            add(f"{label} x{number}", child, count * number, depth)
            if depth < 3:
                walk(child, count * number, depth + 1)

    add(top, top, 1, 0)
    walk(top, 1, 1)

    print("Each unit's figures are totals over all of its instances in the design.")
    print(f"{'Unit':44s} {'LUT4':>7s} {'CCU2C':>6s} {'FF':>7s} {'DPR16':>6s} {'EBR':>4s}")
    for label, _, luts, carries, flops, dprams, ebrs in rows:
        print(f"{label:44s} {luts:7d} {carries:6d} {flops:7d} {dprams:6d} {ebrs:4d}")


if __name__ == "__main__":
    main()
