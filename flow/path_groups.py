#!/usr/bin/env python3
# ============================================================================
# path_groups.py : routed paths grouped by source and sink register
# ============================================================================
"""usage: flow/path_groups.py <routed.sdf> [--period PS] [--top N] [--trace REGEX]"""
import argparse
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------- arguments
parser = argparse.ArgumentParser()
parser.add_argument("sdf")
parser.add_argument("--period", type=float, default=8333.0, help="ps, 8333 for 120 MHz")
parser.add_argument("--top", type=int, default=40)
parser.add_argument("--trace", default=None, help="print the worst path to a matching sink")
args = parser.parse_args()

try:
    text = open(args.sdf).read()
except OSError as err:
    sys.exit(f"ERROR: {err}")
if not text.lstrip().startswith("(DELAYFILE"):
    sys.exit(f"ERROR: {args.sdf} is not an SDF file")

# ---------------------------------------------------------------- parse
tokens = re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)
stack = [[]]
for token in tokens:
    if token == "(":
        stack.append([])
    elif token == ")":
        if len(stack) < 2:
            sys.exit("ERROR: unbalanced parentheses in the SDF")
        done = stack.pop()
        stack[-1].append(done)
    else:
        stack[-1].append(token.strip('"'))
if len(stack) != 1 or not stack[0]:
    sys.exit("ERROR: unbalanced parentheses in the SDF")


def worst(triple):
    values = [float(v) for v in triple[0].split(":") if v]
    return max(values) if values else 0.0


def name(text):
    return text.replace("\\", "")


edges = defaultdict(list)   # sink pin -> [(source pin, delay)]
clock_out = {}              # pin -> clock-to-output delay
setup = {}                  # pin -> setup time
clocked = set()
for cell in stack[0][0]:
    if not isinstance(cell, list) or cell[0] != "CELL":
        continue
    instance = ""
    for item in cell[1:]:
        if item[0] == "INSTANCE" and len(item) > 1:
            instance = name(item[1])
    for item in cell[1:]:
        if item[0] == "DELAY":
            for block in item[1:]:
                for arc in block[1:]:
                    if arc[0] == "IOPATH":
                        source, sink, delay = arc[1], arc[2], worst(arc[3])
                        if isinstance(source, list) or source.startswith("CLK") or source == "WCK":
                            clock_out[(instance, sink)] = max(clock_out.get((instance, sink), 0.0), delay)
                        else:
                            edges[(instance, sink)].append(((instance, source), delay))
                    elif arc[0] == "INTERCONNECT":
                        source, sink = name(arc[1]), name(arc[2])
                        if "/" not in sink:
                            sys.exit(f"ERROR: unparsed interconnect {arc}")
                        source_pin = tuple(source.rsplit("/", 1)) if "/" in source else ("", source)
                        edges[tuple(sink.rsplit("/", 1))].append((source_pin, worst(arc[3])))
        elif item[0] == "TIMINGCHECK":
            for check in item[1:]:
                if check[0] in ("SETUPHOLD", "SETUP"):
                    pin = check[1][-1] if isinstance(check[1], list) else check[1]
                    setup[(instance, pin)] = worst(check[3])
                    clocked.add(instance)
if not clock_out or not setup:
    sys.exit("ERROR: no clocked cells found in the SDF")

# Every data input of a clocked cell is an endpoint. Pins without their own
# check take the flip-flop's data setup.
default_setup = max(setup.values())
for pin in list(edges):
    if pin[0] in clocked and pin not in setup and not pin[1].startswith("CLK") and pin[1] != "WCK":
        setup[pin] = default_setup

# ---------------------------------------------------------------- arrival times
# Constant drivers start no path, as in nextpnr.
sys.setrecursionlimit(1000000)
arrival = {}


def arrive(pin):
    if pin in arrival:
        return arrival[pin]
    arrival[pin] = (float("-inf"), None, pin)
    if pin in clock_out:
        result = (clock_out[pin], None, pin)
    else:
        result = (float("-inf"), None, pin)
        for source, delay in edges.get(pin, []):
            if source[0].startswith("$PACKER"):
                continue
            time, _, start = arrive(source)
            if time + delay > result[0]:
                result = (time + delay, source, start)
    arrival[pin] = result
    return result


endpoints = []
for pin, check in setup.items():
    time, _, start = arrive(pin)
    if time > float("-inf"):
        endpoints.append((time + check, start, pin))
endpoints.sort(key=lambda e: -e[0])


def group(instance):
    instance = re.sub(r"_(TRELLIS|LUT4|CCU2C|DP16KD|DPR16X4)\S*", "", instance)
    instance = re.sub(r"\[\d+\]", "[]", instance)
    instance = re.sub(r"\.mem\.\d+\.\d+.*", ".mem", instance)
    return re.sub(r"\$.*", "", instance)


def path_of(pin):
    pins = []
    while pin is not None:
        pins.append(pin)
        pin = arrival[pin][1]
    return pins[::-1]


def levels(pins):
    return sum(1 for pin in pins[1:] if pin[1] in ("F", "OFX", "DO0", "DO1", "DO2", "DO3") or
               (pin[1] == "F" and "CCU2" in pin[0]))


# ---------------------------------------------------------------- report
groups = defaultdict(list)
for endpoint in endpoints:
    if endpoint[0] <= args.period:
        break
    groups[(group(endpoint[1][0]), group(endpoint[2][0]))].append(endpoint)
failing = sum(len(v) for v in groups.values())
print(f"{len(endpoints)} endpoints, {failing} over {args.period:.0f} ps in {len(groups)} groups, "
      f"worst {endpoints[0][0]:.0f} ps")
print(f"{'ps':>6}  {'ends':>4}  {'levels':>6}  source -> sink")
for (source, sink), members in sorted(groups.items(), key=lambda kv: -kv[1][0][0])[:args.top]:
    first = members[0]
    print(f"{first[0]:6.0f}  {len(members):4d}  {levels(path_of(first[2])):6d}  "
          f"{source} -> {sink}.{first[2][1]}")

if args.trace:
    for endpoint in endpoints:
        if re.search(args.trace, ".".join(endpoint[2])):
            previous = 0.0
            for pin in path_of(endpoint[2]):
                time = arrival[pin][0]
                print(f"  {time:7.0f} {time - previous:5.0f}  {pin[0]}/{pin[1]}")
                previous = time
            break
    else:
        sys.exit(f"ERROR: no endpoint matches {args.trace}")
