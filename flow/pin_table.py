#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin and bank tables of the specification
# ============================================================================
"""Writes or checks the generated pin and bank tables of the specification.

usage: pin_table.py write|check [--lpf PATH] [--top PATH] [--doc PATH] [--iodb PATH]
"""

import argparse
import difflib
import json
import os
import re
import subprocess
import sys
import tempfile

FLOW = os.path.dirname(os.path.abspath(__file__))
IODB_PATHS = ("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json",
              "/usr/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"
CONFIG_BANK = 8

# VCCIO of a standard, and of an unused bank by its side (board plan)
STANDARD_VCCIO = {"LVDS": "2.5 V", "LVCMOS33": "3.3 V"}
SIDE_VCCIO = {"left": "2.5 V", "right": "2.5 V", "top": "3.3 V", "bottom": "3.3 V"}
PARTNER = {"A": "B", "C": "D"}

BLOCKS = ("banks", "ports")


def fail(message):
    sys.exit(f"pin_table: {message}")


# ---------------------------------------------------------------- inputs
def load_iodb(path):
    paths = (path,) if path else IODB_PATHS
    for candidate in paths:
        if os.path.exists(candidate):
            database = json.load(open(candidate))
            break
    else:
        fail("Trellis iodb.json of the LFE5U-85F not found")
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pads = {}
    for pin, where in database["packages"][PACKAGE].items():
        info = meta.get((where["row"], where["col"], where["pio"]))
        if info is None:
            fail(f"pin {pin} has no PIO metadata")
        pads[pin] = {"pin": pin, "row": where["row"], "col": where["col"], "pio": where["pio"],
                     "bank": info["bank"], "function": info.get("function", "")}
    return pads


def parse_lpf(path):
    sites, options = {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if match:
            sites[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+);', line)
        if match:
            options[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
            continue
        if re.fullmatch(r'FREQUENCY (PORT|NET) "[^"]+" [\d.]+ MHz;', line):
            continue
        fail(f"{path}:{number}: line not understood: {line}")
    return sites, options


def top_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+mpo_top\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module mpo_top in {path}")
    ports = []
    body = re.sub(r"//[^\n]*", "", header.group(1))
    for declaration in body.split(","):
        match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             declaration.strip())
        if not match:
            fail(f"port declaration not understood: {declaration.strip()}")
        direction, high, low, name = match.groups()
        direction = {"input": "in", "output": "out"}.get(direction, direction)
        if high is None:
            ports.append((name, direction))
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports.append((f"{name}[{index}]", direction))
    return ports


# ---------------------------------------------------------------- device facts
def sides(pads):
    rows = [p["row"] for p in pads.values()]
    cols = [p["col"] for p in pads.values()]
    top, bottom, left, right = min(rows), max(rows), min(cols), max(cols)
    result = {}
    for pad in pads.values():
        if pad["row"] == top:
            side = "top"
        elif pad["row"] == bottom:
            side = "bottom"
        elif pad["col"] == left:
            side = "left"
        elif pad["col"] == right:
            side = "right"
        else:
            fail(f"pin {pad['pin']} lies on no edge")
        result.setdefault(pad["bank"], set()).add(side)
    for bank, found in result.items():
        if len(found) != 1:
            fail(f"bank {bank} lies on sides {sorted(found)}")
    return {bank: found.pop() for bank, found in result.items()}


def complement(pads, pad):
    partner = PARTNER.get(pad["pio"])
    for other in pads.values():
        if (other["row"], other["col"], other["pio"]) == (pad["row"], pad["col"], partner):
            return other
    fail(f"pin {pad['pin']} has no complement pad")


# ---------------------------------------------------------------- rows
def port_rows(ports, sites, options, pads):
    rows = []
    for name, direction in ports:
        if name not in sites or name not in options:
            fail(f"port {name} has no LOCATE or IOBUF in the LPF")
        pin = sites[name]
        if pin not in pads:
            fail(f"port {name}: {pin} is not a user I/O of {PACKAGE}")
        pad = pads[pin]
        standard = options[name].get("IO_TYPE")
        if standard not in STANDARD_VCCIO:
            fail(f"port {name}: I/O standard {standard} has no VCCIO rule")
        extra = {k: v for k, v in options[name].items() if k != "IO_TYPE"}
        differential = standard == "LVDS"
        other = complement(pads, pad) if differential else None
        if extra.get("DIFFRESISTOR"):
            termination = f"{extra.pop('DIFFRESISTOR')} ohm differential"
        else:
            termination = "none"
        if extra:
            termination += ", " + ", ".join(f"{k}={v}" for k, v in sorted(extra.items()))
        rows.append({
            "port": name, "dir": direction, "pin": pin,
            "complement": other["pin"] if other else "",
            "bank": pad["bank"], "standard": standard, "vccio": STANDARD_VCCIO[standard],
            "termination": termination,
            "site": f"R{pad['row']}C{pad['col']} {pad['pio']}" + (f"/{PARTNER[pad['pio']]}" if other else ""),
            "function": pad["function"] or "",
            "pads": [pad["pin"]] + ([other["pin"]] if other else []),
        })
    extra_sites = sorted(set(sites) - {name for name, _ in ports})
    if extra_sites:
        fail(f"LOCATE for ports not in mpo_top: {', '.join(extra_sites)}")
    return rows


def signal_list(names):
    """Compress port bits into bus ranges, in first-seen order."""
    groups = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(index)
    parts = []
    for base, indices in groups.items():
        if indices == [None]:
            parts.append(base)
            continue
        indices.sort()
        runs, start = [], indices[0]
        for previous, current in zip(indices, indices[1:] + [None]):
            if current != previous + 1:
                runs.append(f"{base}[{previous}]" if start == previous else f"{base}[{previous}:{start}]")
                if current is not None:
                    start = current
        parts += runs
    return ", ".join(parts)


def bank_rows(rows, pads, bank_side):
    banks = sorted(set(p["bank"] for p in pads.values()))
    result = []
    for bank in banks:
        bank_pads = [p for p in pads.values() if p["bank"] == bank]
        used = [r for r in rows if r["bank"] == bank]
        levels = {r["vccio"] for r in used}
        if len(levels) > 1:
            fail(f"bank {bank} would need VCCIO {' and '.join(sorted(levels))}")
        if bank == CONFIG_BANK and used:
            fail(f"bank {bank} holds the configuration pins, and the LPF places "
                 f"{signal_list([r['port'] for r in used])} there")
        vccio = levels.pop() if levels else SIDE_VCCIO[bank_side[bank]]
        if used and vccio != SIDE_VCCIO[bank_side[bank]]:
            fail(f"bank {bank} on the {bank_side[bank]} side at {vccio}")
        bonded = {(p["row"], p["col"], p["pio"]) for p in bank_pads}
        pairs_ab = sum(1 for (row, col, pio) in bonded if pio == "A" and (row, col, "B") in bonded)
        pairs_cd = sum(1 for (row, col, pio) in bonded if pio == "C" and (row, col, "D") in bonded)
        result.append({
            "bank": bank, "side": bank_side[bank], "vccio": vccio, "pads": len(bank_pads),
            "ab": pairs_ab, "cd": pairs_cd, "used": sum(len(r["pads"]) for r in used),
            "signals": signal_list([r["port"] for r in used]) or
                       ("configuration pins" if bank == CONFIG_BANK else "none"),
        })
    return result


# ---------------------------------------------------------------- tables
def simple_table(header, lines):
    widths = [max(len(str(line[i])) for line in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    text = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(c).ljust(w) for c, w in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def render(block, rows, banks):
    if block == "banks":
        header = ["Bank", "Side", "VCCIO", "Pads", "A/B pairs", "C/D pairs", "Pads used", "Signals"]
        lines = [[b["bank"], b["side"], b["vccio"], b["pads"], b["ab"], b["cd"], b["used"], b["signals"]]
                 for b in banks]
    else:
        header = ["Port", "Dir", "Pin", "Complement", "Bank", "VCCIO", "Standard", "Termination",
                  "Site", "Pad function"]
        lines = [[r["port"], r["dir"], r["pin"], r["complement"] or "-", r["bank"], r["vccio"],
                  r["standard"], r["termination"], r["site"], r["function"] or "-"] for r in rows]
    return simple_table(header, lines)


def marker(block, end):
    return f".. pin_table.py {block} {'end' if end else 'begin'}"


def replace_blocks(text, generated, doc):
    lines = text.split("\n")
    for block in BLOCKS:
        begin, end = marker(block, False), marker(block, True)
        if lines.count(begin) != 1 or lines.count(end) != 1:
            fail(f"{doc}: expected one '{begin}' and one '{end}' line")
        first, last = lines.index(begin), lines.index(end)
        if last < first:
            fail(f"{doc}: '{end}' comes before '{begin}'")
        lines = lines[:first + 1] + [""] + generated[block] + [""] + lines[last:]
    return "\n".join(lines)


# ---------------------------------------------------------------- LPF generator
def lpf_from_generator(iodb):
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "mpo_top.lpf")
        command = [sys.executable, os.path.join(FLOW, "pinout.py"), "--out", out]
        if iodb:
            command += ["--iodb", iodb]
        run = subprocess.run(command, capture_output=True, text=True)
        if run.returncode != 0:
            fail(f"pinout.py failed: {run.stderr.strip() or run.stdout.strip()}")
        return open(out).read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("--lpf", default="constraints/mpo_top.lpf")
    parser.add_argument("--top", default="rtl/mpo_top.v")
    parser.add_argument("--doc", default="doc/specification.rst")
    parser.add_argument("--iodb", default=None)
    args = parser.parse_args()

    pads = load_iodb(args.iodb)
    sites, options = parse_lpf(args.lpf)
    rows = port_rows(top_ports(args.top), sites, options, pads)
    banks = bank_rows(rows, pads, sides(pads))
    generated = {block: render(block, rows, banks) for block in BLOCKS}

    text = open(args.doc).read()
    wanted = replace_blocks(text, generated, args.doc)
    if args.mode == "write":
        if wanted != text:
            open(args.doc, "w").write(wanted)
        print(f"pin_table: {len(rows)} port bits, {len(banks)} banks written to {args.doc}")
        return

    errors = 0
    if wanted != text:
        errors += 1
        print(f"pin_table: the tables of {args.doc} differ from {args.lpf}:")
        diff = difflib.unified_diff(text.split("\n"), wanted.split("\n"), "document", "from LPF", lineterm="", n=1)
        for line in list(diff)[:60]:
            print(line)
    if open(args.lpf).read() != lpf_from_generator(args.iodb):
        errors += 1
        print(f"pin_table: {args.lpf} is not what flow/pinout.py writes")
    print(f"pin_table: {len(rows)} port bits, {len(banks)} banks, {errors} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
