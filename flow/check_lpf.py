#!/usr/bin/env python3
# ============================================================================
# check_lpf.py : pin, bank and I/O standard rules of the top level
# ============================================================================
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
IODB_FALLBACKS = ("/usr/share/trellis/database/ECP5/LFE5U-85F/iodb.json",)

# ---------------------------------------------------------------- rules
# port prefix: (I/O standard, allowed banks, allowed PIO letters)
RULES = [
    ("rx_", "LVDS", {6, 7}, {"A", "C"}),
    ("tx_", "LVDS", {2, 3}, {"A"}),
    ("", "LVCMOS33", {0, 1, 4}, {"A", "B", "C", "D"}),
]
FREQUENCIES = {"osc_clk": 25.0, "rx_clk_p": 300.0}
CLOCK_FUNCTIONS = {"rx_clk_p": "PCLK", "osc_clk": ("GPLL", "PCLK")}


def load_iodb():
    import json
    import os
    for path in (IODB,) + IODB_FALLBACKS:
        if os.path.exists(path):
            data = json.load(open(path))
            meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
            pins = {}
            for pin, where in data["packages"][PACKAGE].items():
                entry = meta.get((where["row"], where["col"], where["pio"]))
                if entry:
                    pins[pin] = dict(entry)
            return pins
    sys.exit("check_lpf: Trellis iodb.json not found")


def top_ports(verilog_path):
    text = open(verilog_path).read()
    header = re.search(r"module\s+mpo_top\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"check_lpf: no module mpo_top in {verilog_path}")
    ports = []
    body = re.sub(r"//[^\n]*", "", header.group(1))
    for declaration in body.split(","):
        match = re.search(r"\b(input|output|inout)\s+(wire\s+)?(\[(\d+):(\d+)\])?\s*(\w+)\s*$",
                          declaration.strip())
        if not match:
            sys.exit(f"check_lpf: port declaration not understood: {declaration.strip()}")
        name = match.group(6)
        if match.group(3):
            high, low = int(match.group(4)), int(match.group(5))
            ports += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(name)
    if not ports:
        sys.exit("check_lpf: no ports parsed from mpo_top")
    return ports


def parse_lpf(path):
    sites, types, freqs = {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            sys.exit(f"check_lpf: {path}:{number}: unterminated line")
        match = re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if match:
            sites[match.group(1)] = match.group(2)
            continue
        match = re.match(r'IOBUF PORT "([^"]+)"(.*);', line)
        if match:
            io_type = re.search(r"IO_TYPE=(\w+)", match.group(2))
            if not io_type:
                sys.exit(f"check_lpf: {path}:{number}: IOBUF without IO_TYPE")
            types[match.group(1)] = io_type.group(1)
            continue
        match = re.match(r'FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHz;', line)
        if match:
            freqs[match.group(2)] = float(match.group(3))
            continue
        if re.match(r"BLOCK \w+;", line):
            continue
        sys.exit(f"check_lpf: {path}:{number}: line not understood: {line}")
    return sites, types, freqs


def main():
    lpf_path, verilog_path = sys.argv[1], sys.argv[2]
    pins = load_iodb()
    ports = top_ports(verilog_path)
    sites, types, freqs = parse_lpf(lpf_path)
    errors = []
    used = {}
    bank_standards = {}
    for port in ports:
        base = port.split("[")[0]
        rule = next(r for r in RULES if base.startswith(r[0]))
        site = sites.get(port)
        io_type = types.get(port)
        if site is None:
            errors.append(f"{port}: no LOCATE")
            continue
        if io_type is None:
            errors.append(f"{port}: no IO_TYPE")
            continue
        if site not in pins:
            errors.append(f"{port}: site {site} is not a user I/O of {PACKAGE}")
            continue
        pin = pins[site]
        if site in used:
            errors.append(f"{port}: site {site} already used by {used[site]}")
        used[site] = port
        if io_type != rule[1]:
            errors.append(f"{port}: IO_TYPE {io_type}, expected {rule[1]}")
        if pin["bank"] not in rule[2]:
            errors.append(f"{port}: bank {pin['bank']}, expected one of {sorted(rule[2])}")
        if pin["pio"] not in rule[3]:
            errors.append(f"{port}: PIO {pin['pio']}, expected one of {sorted(rule[3])}")
        bank_standards.setdefault(pin["bank"], set()).add(io_type)
        wanted = CLOCK_FUNCTIONS.get(port)
        if wanted:
            wanted = (wanted,) if isinstance(wanted, str) else wanted
            if not any(w in pin.get("function", "") for w in wanted):
                errors.append(f"{port}: site {site} has no {'/'.join(wanted)} function")
    # the complement pin of every differential pair stays free
    for port, site in sites.items():
        if types.get(port) == "LVDS" and site in pins:
            pin = pins[site]
            partner = {"A": "B", "C": "D"}.get(pin["pio"])
            for other_site, other in pins.items():
                if (other["row"], other["col"], other["pio"]) == (pin["row"], pin["col"], partner):
                    if other_site in used:
                        errors.append(f"{port}: complement {other_site} used by {used[other_site]}")
    for bank, standards in bank_standards.items():
        if len({"LVDS", "LVCMOS33"} & standards) > 1:
            errors.append(f"bank {bank}: 2.5 V LVDS and 3.3 V LVCMOS mixed")
    extra = sorted(set(sites) - set(ports))
    if extra:
        errors.append(f"LOCATE for ports not in mpo_top: {', '.join(extra)}")
    for port, frequency in FREQUENCIES.items():
        if freqs.get(port) != frequency:
            errors.append(f"{port}: FREQUENCY {freqs.get(port)} MHz, expected {frequency} MHz")
    for error in errors:
        print(f"check_lpf: {error}")
    print(f"check_lpf: {len(ports)} port bits, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
