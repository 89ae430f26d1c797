#!/usr/bin/env python3
# ============================================================================
# floorplan.py : fixed block RAM sites for the whole design
# ============================================================================
# usage: floorplan.py <synth.json> <out.json> <sites.txt> [rows|split|center]
#
# Without a plan, the placer scatters the three block RAMs of one 108-bit bank
# across a row or over two rows, so the bank's address, write word and read
# word cross much of the device. This writes a copy of the synthesized design
# in which every DP16KD has a BEL attribute:
#
#   * each engine takes one quadrant: the left or right half of two EBR rows
#     (engine 0: right half of rows 1 and 2, engine 2: left half of rows 1
#     and 2, engine 1: right half of rows 3 and 4, engine 3: left half of
#     rows 3 and 4, rows counted from the top);
#   * plan "rows" (the default): the engine's outer row holds its eight
#     bucket banks, the three block RAMs of each bank side by side, and two of
#     the six handle RAM blocks; its inner row holds the other four handle
#     blocks, the operation queue and the four posted lanes, three blocks each
#     side by side;
#   * plan "split": the outer row holds the six handle blocks, the operation
#     queue and bucket banks 0 to 3; the inner row holds bucket banks 4 to 7
#     and the four posted lanes, so that each row's banks span half as many
#     columns;
#   * plan "center": as "rows" with the two rows exchanged, so that the bucket
#     banks, whose logic makes most of the wiring, lie in the two middle rows
#     with room on both sides, and the posted lanes in the outer rows;
#   * the link's replay buffer takes the free outer end of engine 1's inner
#     row (its outer row where the inner one is full), on the transmit side
#     of the device.
#
# Each half row is filled from the device's centre outwards. <sites.txt> lists
# the device's DP16KD sites, one "X<x>/Y<y>/EBR<n>" per line, as nextpnr gives
# them (flow/pnr.sh writes it). The script fails if a block RAM of the design
# is not covered by the plan, if the plan has a block the design lacks, or if a
# quadrant runs out of sites.
import json
import re
import sys

ENGINES = 4
BANKS = 8
POSTED_LANES = 4

# quadrant of each engine: (rows as indices into the sorted row list, side)
QUADRANT = {0: ((0, 1), "right"), 2: ((0, 1), "left"),
            1: ((3, 2), "right"), 3: ((3, 2), "left")}


def blocks(prefix, count):
    return [f"{prefix}.mem.0.{k}" for k in range(count)]


def engine_rows(e, plan):
    """Block RAM names of engine e for its outer and its inner row, in fill order."""
    base = f"match[{e}].engine"
    handle = blocks(f"{base}.u_bucket.u_handle.g_old", 6)
    queue = blocks(f"{base}.u_queue.g_free", 3)
    banks = [blocks(f"{base}.u_bucket.g_lane[{b}].u_lane.u_bank.g_free", 3) for b in range(BANKS)]
    posted = [blocks(f"{base}.u_posted.g_lane[{p}].u_lane.g_free", 3) for p in range(POSTED_LANES)]
    if plan in ("rows", "center"):
        outer = handle[:2] + sum(banks, [])
        inner = handle[2:] + queue + sum(posted, [])
    elif plan == "split":
        outer = handle + queue + sum(banks[:4], [])
        inner = sum(banks[4:], []) + sum(posted, [])
    else:
        sys.exit(f"floorplan: unknown plan {plan}")
    return outer, inner


def read_sites(path):
    rows = {}
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"X(\d+)/Y(\d+)/EBR(\d)", line)
        if not match:
            sys.exit(f"floorplan: unparsed site line: {line}")
        x, y = int(match.group(1)), int(match.group(2))
        rows.setdefault(y, []).append((x, line))
    if len(rows) != 4 or any(len(sites) != 52 for sites in rows.values()):
        sys.exit(f"floorplan: expected four rows of 52 EBR sites, found "
                 f"{ {y: len(s) for y, s in rows.items()} }")
    return [sorted(rows[y]) for y in sorted(rows)]


def half(row, side):
    """Sites of one half row, ordered from the device centre outwards."""
    middle = len(row) // 2
    if side == "left":
        return [site for _, site in reversed(row[:middle])]
    return [site for _, site in row[middle:]]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: floorplan.py <synth.json> <out.json> <sites.txt> [rows|split|center]")
    source, target, sites_path = sys.argv[1:4]
    plan_name = sys.argv[4] if len(sys.argv) == 5 else "rows"
    rows = read_sites(sites_path)

    plan = {}
    free = {}
    for e in range(ENGINES):
        (outer_row, inner_row), side = QUADRANT[e]
        if plan_name == "center":
            outer_row, inner_row = inner_row, outer_row
        outer, inner = engine_rows(e, plan_name)
        for names, row in ((outer, outer_row), (inner, inner_row)):
            sites = half(rows[row], side)
            if len(names) > len(sites):
                sys.exit(f"floorplan: engine {e} needs {len(names)} sites in row {row}, "
                         f"the half row has {len(sites)}")
            for name, site in zip(names, sites):
                plan[name] = site
            free[(row, side)] = sites[len(names):]
    replay = blocks("link.replay_buffer.g_old", 4)
    spare = free[(2, "right")]
    if len(spare) < len(replay):
        spare = free[(3, "right")]
    if len(spare) < len(replay):
        sys.exit("floorplan: no room for the replay buffer")
    # the outer end of the half row, in order
    for name, site in zip(replay, spare[-len(replay):]):
        plan[name] = site

    design = json.load(open(source))
    tops = [m for m in design["modules"].values()
            if int(str(m.get("attributes", {}).get("top", "0")), 2) != 0]
    if len(tops) != 1:
        sys.exit(f"floorplan: expected one top module, found {len(tops)}")
    cells = tops[0]["cells"]
    rams = {name for name, cell in cells.items() if cell["type"] == "DP16KD"}
    unplanned = sorted(rams - set(plan))
    missing = sorted(set(plan) - rams)
    if unplanned or missing:
        for name in unplanned:
            print(f"floorplan: block RAM without a site: {name}")
        for name in missing:
            print(f"floorplan: planned block RAM not in the design: {name}")
        sys.exit(1)
    if len(set(plan.values())) != len(plan):
        sys.exit("floorplan: two block RAMs share a site")
    for name, site in plan.items():
        cells[name].setdefault("attributes", {})["BEL"] = site
    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"floorplan: plan {plan_name}, {len(plan)} block RAMs placed")


if __name__ == "__main__":
    main()
