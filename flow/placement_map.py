#!/usr/bin/env python3
# ============================================================================
# placement_map.py : PNG of a placement, coloured by unit
# ============================================================================
# usage: flow/placement_map.py <placed.json> <out.png> [scale]
#
# Reads the NEXTPNR_BEL attribute of every cell of a design that nextpnr wrote
# (--write) and draws one dot per used site, coloured by the unit that owns the
# cell: the four engines' bucket stores and the rest of each engine in two
# shades of one colour each, the link and PHYs, and the register bus. Block
# RAMs are drawn as larger squares with a dark border. Device tiles (X, Y) map
# to pixels with Y downwards, as nextpnr numbers them. The script fails if no
# cell is placed or if a placed cell's site cannot be read.
import json
import re
import struct
import sys
import zlib

BEL = re.compile(r"X(\d+)/Y(\d+)/([\w.]+)")

# (bucket store, rest of the engine) per engine
ENGINE_COLOURS = [((31, 119, 180), (140, 190, 230)), ((214, 39, 40), (240, 150, 150)),
                  ((44, 160, 44), (150, 215, 150)), ((148, 103, 189), (200, 175, 225))]
LINK = (255, 127, 14)
OTHER = (110, 110, 110)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    match = re.match(r"match\[(\d)\]\.engine\.(\w+)", name)
    if match:
        bucket, rest = ENGINE_COLOURS[int(match.group(1)) % 4]
        return bucket if match.group(2) == "u_bucket" else rest
    if name.startswith(("link", "tx_", "rx_")):
        return LINK
    return OTHER


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: placement_map.py <placed.json> <out.png> [scale]")
    source, target = sys.argv[1], sys.argv[2]
    scale = int(sys.argv[3]) if len(sys.argv) == 4 else 6
    design = json.load(open(source))
    tops = [m for m in design["modules"].values()
            if int(str(m.get("attributes", {}).get("top", "0")), 2) != 0]
    if len(tops) != 1:
        sys.exit("placement_map: expected one top module")
    dots = []
    rams = []
    for name, cell in tops[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.fullmatch(bel)
        if not match:
            sys.exit(f"placement_map: unreadable site {bel} of {name}")
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        if cell["type"] == "DP16KD":
            rams.append((x, y, colour_of(name)))
        else:
            # spread the sites of one tile over its pixel cell
            index = sum(ord(c) for c in site) % (scale * scale)
            dots.append((x * scale + index % scale, y * scale + index // scale, colour_of(name)))
    if not dots:
        sys.exit("placement_map: no placed cells")
    width = (max(d[0] for d in dots) // scale + 2) * scale
    height = (max(d[1] for d in dots) // scale + 2) * scale
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for px, py, colour in dots:
        pixels[py][px] = colour
    for x, y, colour in rams:
        for row in range(y * scale - scale, min(height, y * scale + 2 * scale)):
            for column in range(x * scale, min(width, x * scale + 2 * scale)):
                edge = row in (y * scale - scale, y * scale + 2 * scale - 1) or \
                    column in (x * scale, x * scale + 2 * scale - 1)
                pixels[row][column] = (0, 0, 0) if edge else colour
    raw = b"".join(b"\x00" + bytes(c for pixel in line for c in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(target, "wb").write(png)
    print(f"placement_map: {len(dots)} cells and {len(rams)} block RAMs drawn, {width} x {height}")


if __name__ == "__main__":
    main()
