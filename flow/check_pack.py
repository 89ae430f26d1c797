#!/usr/bin/env python3
# ============================================================================
# check_pack.py : packed cells against the device in nextpnr's log
# ============================================================================
import re
import sys

BLOCK_START = "Info: Device utilisation:"
USE_LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$")
JUDGED = ("TRELLIS_COMB", "DP16KD")


def read_block(path):
    """Used and total of each bel type in the last utilisation block of the log."""
    lines = open(path).read().splitlines()
    starts = [number for number, line in enumerate(lines) if line.strip() == BLOCK_START]
    if not starts:
        raise RuntimeError(f"{path}: no device utilisation after packing")
    counts = {}
    for line in lines[starts[-1] + 1:]:
        if not line.strip():
            break
        match = USE_LINE.match(line.strip())
        if not match:
            raise RuntimeError(f"{path}: utilisation line not parsed: {line.strip()}")
        counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return counts


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_pack.py <nextpnr log>")
    try:
        counts = read_block(sys.argv[1])
    except (OSError, RuntimeError) as error:
        sys.exit(f"check_pack: {error}")
    missing = [name for name in JUDGED if name not in counts]
    if missing:
        sys.exit(f"check_pack: no {', '.join(missing)} count in {sys.argv[1]}")

    print(f"{'bel type':<16}{'used':>8}{'device':>8}{'fill':>8}")
    over = []
    for name, (used, total) in counts.items():
        if name in JUDGED or used > total:
            fill = f"{100.0 * used / total:.1f}%" if total else "-"
            print(f"{name:<16}{used:>8}{total:>8}{fill:>8}")
        if used > total or total == 0 and name in JUDGED:
            over.append(name)
    if over:
        sys.exit(f"check_pack: design does not fit the device ({', '.join(over)})")


if __name__ == "__main__":
    main()
