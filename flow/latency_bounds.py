#!/usr/bin/env python3
# ============================================================================
# latency_bounds.py : worst latency over every cell of the listed misses
# ============================================================================
"""Reads the logs of tb/run_latency_bounds.sh and prints the bound of each case.

usage: flow/latency_bounds.py [--walk] LOG_FOLDER [LOG_FOLDER ...]

Each log is one run of latency_triple, or one part of latency_walk_cells, at
one phase of core_clk against tx_clk. The runs of one case must cover one
core_clk period with their cells of that phase, and the bound of the case is
the latest result of any cell plus MARGIN_NS, rounded up to 0.1 ns.
"""

import math
import re
import sys
from pathlib import Path

# Phases of core_clk run by tb/run_latency_bounds.sh, in ps.
SHIFTS = [0, 2878, 5100, 7322, 9544]
WALK_PARTS = [f"{p}{q}{k}" for p in "01" for q in "01" for k in "12"]

# An allowed pair of clocks against the run's, and event times on whole
# picoseconds (specification, Bounds over every arrival).
MARGIN_NS = 0.2
MEET_NS = 0.0025

SHIFT = re.compile(r"core_clk shifted (-?\d+) ps against tx_clk, cell from -([\d.]+) to \+([\d.]+) ns, "
                   r"fill pattern ([01]{6})")
PERIOD = re.compile(r"core_clk ([\d.]+) ps, tx_clk")
KIND = re.compile(r"^\s+(.+?): (\d+) cells, figures ([\d.]+) to ([\d.]+) ns, latest ([\d.]+) ns "
                  r"\(figure ([\d.]+) ns at phase ([\d.]+) ns, parity (\d), head lane (\d), link (-?\d+) ppm\)")
LANES = re.compile(r"third header, latest by head lane: ([\d.]+), ([\d.]+), ([\d.]+), ([\d.]+) ns")
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")
WALL = re.compile(r"^exit (\d+), \d+ s wall$")


PROBLEMS = []


def fail(text):
    print(f"error: {text}")
    print("latency bounds: failed")
    sys.exit(1)


def problem(text):
    """A failure that still lets the bound be worked out."""
    print(f"error: {text}")
    PROBLEMS.append(text)


def read_log(path):
    if not path.is_file():
        fail(f"{path}: missing")
    text = path.read_text(errors="replace").splitlines()
    shifts = [m for m in (SHIFT.search(line) for line in text) if m]
    periods = [float(m.group(1)) for m in (PERIOD.search(line) for line in text) if m]
    results = [m for m in (RESULT.match(line) for line in text) if m]
    walls = [m for m in (WALL.match(line) for line in text) if m]
    if len(shifts) != 1 or not periods or not results or not walls:
        fail(f"{path}: missing the shift, clock, result or exit line")
    if walls[-1].group(1) != "0":
        problem(f"{path}: the run ended with exit {walls[-1].group(1)}")
    others = [line for line in text if line.startswith("FAIL") and "within 600 ns" not in line]
    if others:
        problem(f"{path}: {len(others)} failed checks besides the 600 ns limit, first: {others[0]}")
    kinds = {}
    for line in text:
        m = KIND.match(line)
        if m and int(m.group(2)) > 0:
            kinds[m.group(1)] = {
                "cells": int(m.group(2)), "least": float(m.group(3)), "most": float(m.group(4)),
                "latest": float(m.group(5)), "figure": float(m.group(6)), "phase": float(m.group(7)),
                "parity": int(m.group(8)), "lane": int(m.group(9)), "offset": int(m.group(10)),
            }
    lanes = [[float(x) for x in m.groups()] for m in (LANES.search(line) for line in text) if m]
    shift = shifts[0]
    return {
        "shift_ns": int(shift.group(1)) / 1000.0,
        "early": float(shift.group(2)),
        "late": float(shift.group(3)),
        "fill": shift.group(4),
        "period_ns": max(periods) / 1000.0,
        "kinds": kinds,
        "lanes": lanes[0] if lanes else None,
    }


def covers(cells, period):
    """True when the cells (start, end) cover a circle of the given length."""
    cells = sorted(cells)
    reach = cells[0][1]
    for low, high in cells[1:]:
        if low > reach + MEET_NS:
            return False, reach
        reach = max(reach, high)
    return reach >= cells[0][0] + period - MEET_NS, reach


def bound_case(folder, case, names, groups):
    """groups: one list of runs for each phase of core_clk."""
    period = max(run["period_ns"] for runs in groups for run in runs)
    cells = []
    for runs in groups:
        shift = runs[0]["shift_ns"]
        cells.append((shift - min(run["early"] for run in runs), shift + min(run["late"] for run in runs)))
    whole, reach = covers(cells, period)
    fills = sorted({run["fill"] for runs in groups for run in runs})
    print(f"{folder.name} {case}: {len(groups)} phases of core_clk against tx_clk, cells "
          + ", ".join(f"{low:.3f} to {high:.3f}" for low, high in sorted(cells))
          + f" ns, period {period:.3f} ns, fill patterns {' '.join(fills)}")
    if not whole:
        fail(f"{folder.name} {case}: the phases of core_clk leave a gap after {reach:.3f} ns")
    runs = [run for runs in groups for run in runs]
    for name in names:
        found = [(run, run["kinds"][name]) for run in runs if name in run["kinds"]]
        phases_found = {run["shift_ns"] for run, _ in found}
        if len(phases_found) != len(groups):
            fail(f"{folder.name} {case}: '{name}' is missing at some phase of core_clk")
        worst_run, worst = max(found, key=lambda pair: pair[1]["latest"])
        total = sum(kind["cells"] for _, kind in found)
        least = min(kind["least"] for _, kind in found)
        most = max(kind["most"] for _, kind in found)
        bound = math.ceil((worst["latest"] + MARGIN_NS) * 10.0 - 1e-9) / 10.0
        if name == "third header":
            if any(run["lanes"] is None for run in runs):
                fail(f"{folder.name} {case}: a log has no line of the head lanes")
            by_lane = [max(run["lanes"][lane] for run in runs) for lane in range(4)]
            print("  third header, latest by head lane: " + ", ".join(f"{x:.2f}" for x in by_lane) + " ns")
        print(f"  {name}: {total} cells, figures {least:.2f} to {most:.2f} ns, latest {worst['latest']:.2f} ns "
              f"(core_clk shifted {worst_run['shift_ns'] * 1000:.0f} ps, phase {worst['phase']:.4f} ns, "
              f"parity {worst['parity']}, head lane {worst['lane']}, link {worst['offset']} ppm), "
              f"bound {bound:.1f} ns")


def main():
    args = sys.argv[1:]
    walk = "--walk" in args
    folders = [Path(a) for a in args if a != "--walk"]
    if not folders:
        fail("no log folder given")
    for folder in folders:
        groups = []
        for shift in SHIFTS:
            name = "latency_triple.log" if shift == 0 else f"latency_triple@shift{shift}.log"
            groups.append([read_log(folder / name)])
        bound_case(folder, "latency_triple", ["third header"], groups)
        if walk:
            groups = [[read_log(folder / f"latency_walk_cells@shift{shift}_{part}.log") for part in WALK_PARTS]
                      for shift in SHIFTS]
            bound_case(folder, "latency_walk_cells",
                       ["behind the walk, one flit apart", "without the walk, one flit apart"], groups)
    if PROBLEMS:
        print(f"latency bounds: failed ({len(PROBLEMS)} problems above)")
        sys.exit(1)
    print("latency bounds: passed")


if __name__ == "__main__":
    main()
