#!/usr/bin/env python3
# ============================================================================
# check_crossings_netlist.py : crossing table rows against the synthesized netlist
# ============================================================================
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_timing import CROSSINGS, matches_pattern, read_table, source_class  # noqa: E402

# launching outputs and their clock ports
LAUNCH = {"TRELLIS_FF": {"Q": "CLK"}, "TRELLIS_DPR16X4": {"DO": "WCK"},
          "IDDRX2F": {f"Q{index}": "SCLK" for index in range(4)}}

# Only flip-flop inputs are endpoints here. Crossings into RAM and IOLOGIC
# inputs are judged on the routed design alone (flow/check_timing.py).
ENDPOINT_PORTS = ("DI", "M", "CE", "LSR")
SOURCE_LIMIT = 3


def prefer(name, other, ports):
    """nextpnr's choice between two names of one net (frontend_base.h)."""
    if name in ports:
        return True
    if other in ports:
        return False
    for count in (lambda text: text.count("$"), lambda text: text.count(".")):
        if count(name) != count(other):
            return count(name) < count(other)
    return name < other


def net_names(module):
    """Name that nextpnr gives each signal bit after packing."""
    ports = set(module["ports"])
    names = {}
    outputs = {bit for entry in module["ports"].values() if entry["direction"] == "output"
               for bit in entry["bits"] if not isinstance(bit, str)}
    for base, entry in module["netnames"].items():
        bits = entry["bits"]
        offset = entry.get("offset", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if len(bits) == 1 and offset == 0:
                name = base
            elif entry.get("upto", 0):
                name = f"{base}[{offset + len(bits) - index - 1}]"
            else:
                name = f"{base}[{offset + index}]"
            if bit not in names or prefer(name, names[bit], ports):
                names[bit] = name
    # the packer renames the net between a register and its output buffer
    for bit in outputs:
        names[bit] += "$TRELLIS_IO_OUT"
    return names


def clock_name(root):
    return root.split("$")[0]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.names = net_names(module)
        self.inputs = {bit for entry in module["ports"].values() if entry["direction"] == "input"
                       for bit in entry["bits"] if not isinstance(bit, str)}
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, port)
        self.launches = {}
        self.visiting = set()

    def name(self, bit):
        return self.names.get(bit, f"$frontend${bit}")

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    def clock_root(self, bit):
        """Clock net of a clock pin, followed back through LUTs with one live input."""
        while bit in self.driver:
            cell, port = self.driver[bit]
            if self.cells[cell]["type"] != "LUT4":
                break
            live = [self.pin(cell, name) for name in "ABCD" if self.pin(cell, name) is not None]
            if len(live) != 1:
                raise RuntimeError(f"clock net {self.name(bit)} passes LUT {cell} with {len(live)} live inputs")
            bit = live[0]
        return self.name(bit)

    def comb_inputs(self, cell, port):
        """Input bits behind an output of a combinational cell, or None."""
        kind = self.cells[cell]["type"]
        conn = self.cells[cell]["connections"]
        if kind == "LUT4" and port == "Z":
            names = ["A", "B", "C", "D"]
        elif kind == "CCU2C" and port == "S0":
            names = ["A0", "B0", "C0", "D0", "CIN"]
        elif kind == "CCU2C":
            names = ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]
        elif kind == "TRELLIS_DPR16X4" and port == "DO":
            names = ["RAD"]
        elif kind == "DELAYF" and port == "Z":
            names = ["A"]
        else:
            return None
        return [bit for name in names for bit in conn.get(name, []) if not isinstance(bit, str)]

    def launch_key(self, cell, port):
        kind = self.cells[cell]["type"]
        if kind == "DP16KD" and port.startswith("DO"):
            clock_port = "CLK" + port[2]
        elif kind == "EHXPLLL" and port == "LOCK":
            return "lock " + cell
        elif kind == "TRELLIS_IO" and port == "O":
            return "pin " + self.name(self.pin(cell, "B"))
        else:
            clock_port = LAUNCH.get(kind, {}).get(port)
            if clock_port is None:
                return None
        bit = self.pin(cell, clock_port)
        if bit is None:
            raise RuntimeError(f"{cell}.{clock_port} has no clock net")
        return self.clock_root(bit)

    def arrivals(self, start):
        """Launch keys reaching a bit, each with up to SOURCE_LIMIT launching cells."""
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in self.launches:
                stack.pop()
                continue
            if bit not in self.driver:
                stack.pop()
                found = {}
                if bit in self.inputs:
                    found["pin " + self.name(bit).split("[")[0]] = {self.name(bit)}
                self.launches[bit] = found
                continue
            cell, port = self.driver[bit]
            key = self.launch_key(cell, port)
            inputs = self.comb_inputs(cell, port)
            if inputs is None and key is None:
                raise RuntimeError(f"{cell}.{port} ({self.cells[cell]['type']}) is not modelled")
            inputs = inputs or []
            pending = [source for source in inputs if source not in self.launches]
            if pending:
                if bit in self.visiting:
                    raise RuntimeError(f"combinational loop through {self.name(bit)}")
                self.visiting.add(bit)
                stack.extend(pending)
                continue
            stack.pop()
            found = {}
            if key is not None:
                found[key] = {cell}
            for source in inputs:
                for key, cells in self.launches[source].items():
                    entry = found.setdefault(key, set())
                    if len(entry) < SOURCE_LIMIT:
                        entry.update(sorted(cells)[:SOURCE_LIMIT - len(entry)])
            self.launches[bit] = found
        return self.launches[start]


def crossings(netlist):
    """Every clock crossing that ends at a flip-flop input."""
    records = []
    for cell, data in netlist.cells.items():
        if data["type"] != "TRELLIS_FF":
            continue
        clock = netlist.pin(cell, "CLK")
        if clock is None:
            raise RuntimeError(f"flip-flop {cell} has no clock")
        capture = netlist.clock_root(clock)
        endpoint = netlist.name(netlist.pin(cell, "Q"))
        for port in ENDPOINT_PORTS:
            bit = netlist.pin(cell, port)
            if bit is None:
                continue
            for key, sources in netlist.arrivals(bit).items():
                if key == capture:
                    continue
                asynchronous = key.startswith(("pin ", "lock "))
                records.append({"from": key if asynchronous else clock_name(key), "to": clock_name(capture),
                                "endpoint": endpoint, "cell": cell, "port": port, "sources": sources})
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--crossings", default=CROSSINGS, help="crossing table")
    parser.add_argument("netlist")
    parser.add_argument("top")
    args = parser.parse_args()
    try:
        modules = json.load(open(args.netlist))["modules"]
        if args.top not in modules:
            raise RuntimeError(f"{args.netlist}: no module {args.top}")
        module = modules[args.top]
        rows = [row for row in read_table(args.crossings) if row["kind"] != "output"]
        records = crossings(Netlist(module))
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        sys.exit(f"check_crossings_netlist: {error}")

    # ---------------------------------------------------------------- first matching row
    errors = []
    for record in sorted(records, key=lambda r: (r["endpoint"], r["port"], r["from"])):
        matches = [row for row in rows if row["from"] == source_class(record["from"]) and row["to"] == record["to"]
                   and matches_pattern(record["endpoint"], row["pattern"])]
        if not matches:
            errors.append(f"unlisted crossing {record['from']} -> {record['to']} into {record['endpoint']} "
                          f"({record['cell']}.{record['port']})")
            continue
        row = matches[0]
        row["paths"].append(record)
        if row["kind"] in ("gray", "sync") and len(record["sources"]) > 1:
            errors.append(f"{row['id']} {record['endpoint']}: synchronizer fed by {len(record['sources'])}"
                          f"{'+' if len(record['sources']) >= SOURCE_LIMIT else ''} launching cells")
    for row in rows:
        if not row["paths"]:
            errors.append(f"{row['id']} {row['from']} -> {row['to']} {row['pattern']}: no netlist path reaches this row")

    # ---------------------------------------------------------------- report
    print(f"{'crossing':<9}{'from':>9}{'to':>10}  {'kind':<7}{'endpoints':>9}  endpoint")
    for row in rows:
        endpoints = {record["endpoint"] for record in row["paths"]}
        print(f"{row['id']:<9}{row['from']:>9}{row['to']:>10}  {row['kind']:<7}{len(endpoints):>9}  {row['pattern']}")
    for error in errors:
        print(f"check_crossings_netlist: {error}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
