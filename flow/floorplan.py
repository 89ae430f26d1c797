#!/usr/bin/env python3
# ============================================================================
# floorplan.py : fixed block RAM sites for the whole design
# ============================================================================
# usage: floorplan.py <synth.json> <out.json> <sites.txt> [rows|split|center]
#
# Without a plan, the placer scatters the blocks of one bucket lane across a
# row or over two rows, so the lane's loop and write queue cross much of the
# device. This writes a copy of the synthesized design in which every DP16KD
# has a BEL attribute:
#
#   * each engine takes one quadrant: the left or right half of two EBR rows
#     (engine 0: right half of rows 1 and 2, engine 2: left half of rows 1
#     and 2, engine 1: right half of rows 3 and 4, engine 3: left half of
#     rows 3 and 4, rows counted from the top);
#   * plan "rows" (the default): the engine's outer row holds bucket lanes 0
#     to 5, the three bank blocks and the handle block of each lane side by
#     side; its inner row holds lanes 6 and 7, the operation queue and the
#     four posted lanes (three blocks each); any other block of the engine
#     (the serial store's shared handle RAM) fills the outer row, then the
#     inner one;
#   * plan "center": as "rows" with the two rows exchanged, so that the bucket
#     lanes lie in the two middle rows with room on both sides;
#   * the link's replay buffer takes the free outer ends of engine 1's rows,
#     on the transmit side of the device.
#
# Blocks are grouped by the instance path that synthesis gives them, so a
# renamed memory fails the run instead of being placed at random. Each half
# row is filled from the device's centre outwards. <sites.txt> lists the
# device's DP16KD sites, one "X<x>/Y<y>/EBR<n>" per line, as nextpnr gives
# them (flow/pnr.sh writes it). The script fails if a block RAM of the design
# is not covered by the plan, or if a half row runs out of sites.
import json
import re
import sys

ENGINES = 4
LANES = 8
OUTER_LANES = 6
HALF_ROW = 26

# quadrant of each engine: (rows as indices into the sorted row list, side)
QUADRANT = {0: ((0, 1), "right"), 2: ((0, 1), "left"),
            1: ((3, 2), "right"), 3: ((3, 2), "left")}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def engine_rows(e, rams):
    """Block RAM names of engine e for its outer and its inner row, in fill order."""
    base = f"match[{e}].engine."
    own = sorted((name for name in rams if name.startswith(base)), key=natural)
    lanes = [[n for n in own if f"u_bucket.g_lane[{b}]." in n] for b in range(LANES)]
    queue = [n for n in own if n.startswith(f"{base}u_queue.")]
    posted = [n for n in own if n.startswith(f"{base}u_posted.")]
    for b, names in enumerate(lanes):
        if not names:
            sys.exit(f"floorplan: engine {e} lane {b} has no block RAM")
    if not queue or not posted:
        sys.exit(f"floorplan: engine {e} has no operation queue or posted block RAM")
    grouped = set(sum(lanes, [])) | set(queue) | set(posted)
    other = [n for n in own if n not in grouped]
    outer = sum(lanes[:OUTER_LANES], [])
    inner = sum(lanes[OUTER_LANES:], []) + queue + posted
    room = HALF_ROW - len(outer)
    return outer + other[:room], inner + other[room:]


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
        sys.exit("usage: floorplan.py <synth.json> <out.json> <sites.txt> [rows|center]")
    source, target, sites_path = sys.argv[1:4]
    plan_name = sys.argv[4] if len(sys.argv) == 5 else "rows"
    if plan_name not in ("rows", "center"):
        sys.exit(f"floorplan: unknown plan {plan_name}")
    rows = read_sites(sites_path)

    design = json.load(open(source))
    tops = [m for m in design["modules"].values()
            if int(str(m.get("attributes", {}).get("top", "0")), 2) != 0]
    if len(tops) != 1:
        sys.exit(f"floorplan: expected one top module, found {len(tops)}")
    cells = tops[0]["cells"]
    rams = {name for name, cell in cells.items() if cell["type"] == "DP16KD"}

    plan = {}
    free = {}
    for e in range(ENGINES):
        (outer_row, inner_row), side = QUADRANT[e]
        if plan_name == "center":
            outer_row, inner_row = inner_row, outer_row
        outer, inner = engine_rows(e, rams)
        for names, row in ((outer, outer_row), (inner, inner_row)):
            sites = half(rows[row], side)
            if len(names) > len(sites):
                sys.exit(f"floorplan: engine {e} needs {len(names)} sites in row {row}, "
                         f"the half row has {len(sites)}")
            for name, site in zip(names, sites):
                plan[name] = site
            free[(row, side)] = sites[len(names):]

    # link blocks at the outer ends of engine 1's rows
    link = sorted((n for n in rams if n.startswith("link.")), key=natural)
    spare = free[(2, "right")][::-1] + free[(3, "right")][::-1]
    if len(spare) < len(link):
        sys.exit(f"floorplan: {len(link)} link block RAMs, {len(spare)} free sites beside engine 1")
    for name, site in zip(link, spare):
        plan[name] = site

    unplanned = sorted(rams - set(plan))
    if unplanned:
        for name in unplanned:
            print(f"floorplan: block RAM without a site: {name}")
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
