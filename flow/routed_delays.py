# ============================================================================
# routed_delays.py : hold slack and crossing delays of a routed design
# ============================================================================
# usage: ROUTED_DELAYS_OUT=<json> nextpnr-ecp5 <device> --json routed.json
#        --no-pack --no-place --no-route --run flow/routed_delays.py
# ROUTED_DELAYS_UNROUTED=1 lists the paths of a placed design with zero wire
# delays, and the file says so, so that no check accepts it.
import json
import os
import sys

sys.setrecursionlimit(20000)

# ---------------------------------------------------------------- device timing
SPEED = os.environ.get("ROUTED_DELAYS_SPEED", "8")
CANDIDATES = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
              "/usr/share/trellis/database"]
database = next((path for path in CANDIDATES
                 if path and os.path.exists(os.path.join(path, "ECP5", "timing", f"speed_{SPEED}", "cells.json"))),
                None)
if database is None:
    print("routed_delays: no Trellis timing database found")
    sys.exit(1)
CELLS_JSON = os.path.join(database, "ECP5", "timing", f"speed_{SPEED}", "cells.json")
trellis = json.load(open(CELLS_JSON))


def pin_name(pin):
    return pin if isinstance(pin, str) else pin[1]


def io_paths(cell_type, source=None, sink=None):
    """(min, max) in ps over the IOPath entries of a Trellis cell, or None."""
    values = []
    for entry in trellis[cell_type]:
        if entry["type"] != "IOPath":
            continue
        if source is not None and not source(pin_name(entry["from_pin"])):
            continue
        if sink is not None and not sink(entry["to_pin"]):
            continue
        values.append((min(entry["rising"][0], entry["falling"][0]),
                       max(entry["rising"][2], entry["falling"][2])))
    if not values:
        return None
    return min(v[0] for v in values), max(v[1] for v in values)


def checks(cell_type, pin):
    """(setup max, hold max) in ps of a Trellis cell input, or None."""
    found = [entry for entry in trellis[cell_type]
             if entry["type"] == "SetupHold" and pin(pin_name(entry["pin"]))]
    if not found:
        return None
    return max(e["setup"][2] for e in found), max(e["hold"][2] for e in found)


def lut_input(name):
    return name[:1] in "ABCD" and name[1:].isdigit() or name.startswith("RAD")


# Combinational cells are bounded by the fastest and slowest arc of their
# Trellis type, because the packed cell does not say which arc a signal takes.
LUT_DELAY   = io_paths("SLOGICB", lut_input)
CARRY_DELAY = io_paths("SCCU2C", lut_input)
CARRY_IN    = io_paths("SCCU2C", lambda p: p == "FCI")
RAM_READ    = io_paths("SDPRAME", lut_input)
FF_CLOCK_Q  = io_paths("SLOGICB", lambda p: p == "CLK")
RAM_WRITE_F = io_paths("SDPRAME", lambda p: p == "WCK")

FF_CHECKS = {
    "DI":  checks("SLOGICB", lambda p: p.startswith("DI")),
    "M":   checks("SLOGICB", lambda p: p in ("M0", "M1")),
    "CE":  checks("SLOGICB", lambda p: p == "CE"),
    "LSR": checks("SLOGICB", lambda p: p == "LSR"),
}
RAM_CHECKS = {
    "WD":  checks("SDPRAME", lambda p: p.startswith("WD")),
    "WAD": checks("SDPRAME", lambda p: p.startswith("WAD")),
    "WRE": checks("SDPRAME", lambda p: p == "WRE"),
}

UNROUTED = os.environ.get("ROUTED_DELAYS_UNROUTED") == "1"
errors = []
not_covered = {}


def note_uncovered(reason, item):
    entry = not_covered.setdefault(reason, {"count": 0, "examples": []})
    entry["count"] += 1
    if len(entry["examples"]) < 5:
        entry["examples"].append(item)


def items(mapping):
    # the pybind iterators of this nextpnr build have no __iter__ of their own
    iterator = mapping.__iter__()
    pairs = []
    for _ in range(len(mapping)):
        pair = iterator.__next__()
        pairs.append((pair.first, pair.second))
    return pairs


def param(cell, name, default=""):
    return str(cell.params[name]).strip() if name in cell.params else default


def block_ram_key(cell):
    return "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (param(cell, "REGMODE_A", "NOREG"), param(cell, "REGMODE_B", "NOREG"))


# nextpnr's IOLOGIC modes and the Trellis names of their timing entries
IOLOGIC_MODES = {("IDDRXN", "IDDRX2"): "IDDRX2F", ("ODDRXN", "ODDRX2"): "ODDRX2F"}


# In mode IREG_OREG an I/O cell holds up to three flip-flops, each with its
# own Trellis entry, named here by the ports that belong to it.
IOLOGIC_REGISTERS = {"INFF": "IREG", "PADDI": "IREG", "TXDATA0": "OREG", "IOLDO": "OREG",
                     "TSDATA0": "TSREG", "IOLTO": "TSREG"}


def register_mode(cell):
    if param(cell, "MODE") != "IREG_OREG":
        return False
    for mux in ("CLKIMUX", "CLKOMUX"):
        if param(cell, mux, "CLK") != "CLK":
            raise RuntimeError(f"IOLOGIC {cell.name}: {mux} {param(cell, mux)} is not modelled")
    return True


def iologic_key(cell, port=None):
    mode = param(cell, "MODE")
    if mode == "IREG_OREG" and port in IOLOGIC_REGISTERS:
        return "IOLOGIC:MODE=" + IOLOGIC_REGISTERS[port]
    detail = param(cell, "IDDRXN.MODE") if mode == "IDDRXN" else param(cell, "ODDRXN.MODE")
    if (mode, detail) not in IOLOGIC_MODES:
        raise RuntimeError(f"IOLOGIC {cell.name}: mode {mode} {detail} has no timing entry here")
    return "IOLOGIC:MODE=" + IOLOGIC_MODES[(mode, detail)]


def register_controls(cell, port):
    """(setup, hold) of CE or LSR over the flip-flops that an IREG_OREG cell uses."""
    used = {IOLOGIC_REGISTERS[name] for name in ("INFF", "IOLDO", "IOLTO") if port_net(cell, name) is not None}
    found = [checks("IOLOGIC:MODE=" + mode, lambda p: p == port) for mode in sorted(used)]
    found = [figures for figures in found if figures is not None]
    if not found:
        return None
    return max(f[0] for f in found), max(f[1] for f in found)

# ---------------------------------------------------------------- routed nets
route_map = {}


def net_routes(net):
    name = net.name
    if name not in route_map:
        route_map[name] = {str(wire): mapping.pip for wire, mapping in items(net.wires)}
    return route_map[name]


arc_cache = {}


def arc(net, user):
    """(min, max, pips) of the routed arc from a net's driver to one user."""
    key = (net.name, user.cell.name, user.port)
    if key not in arc_cache:
        arc_cache[key] = trace(net, user)
    return arc_cache[key]


def trace(net, user):
    routes = net_routes(net)
    if not routes and UNROUTED:
        return 0, 0, []
    if not routes:
        raise RuntimeError(f"net {net.name} is not routed")
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    key = str(wire)
    if key not in routes:
        raise RuntimeError(f"net {net.name}: sink {user.cell.name}.{user.port} is not reached by its routing")
    source = str(ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)) if net.driver.cell is not None else None
    low = high = 0
    pips = []
    for _ in range(100000):
        pip = routes[key]
        if pip is None or str(pip) == "":
            if key != source and net.name not in GLOBAL_STUBS:
                raise RuntimeError(f"net {net.name}: route to {user.cell.name}.{user.port} stops at {key}, "
                                   f"short of its driver")
            if key != source:
                GLOBAL_STUBS[net.name] += 1
            return low, high, pips
        delay = ctx.getPipDelay(pip)
        low += delay.minDelay()
        high += delay.maxDelay()
        pips.append((str(pip), delay.minDelay(), delay.maxDelay()))
        key = str(ctx.getPipSrcWire(pip))
        if key not in routes:
            raise RuntimeError(f"net {net.name}: routing breaks at {key}")
    raise RuntimeError(f"net {net.name}: routing loop")


user_index = {}


def user_of(net, cell, port):
    name = net.name
    if name not in user_index:
        # a comprehension would ask the pybind iterator for an iterator again
        table = {}
        for user in net.users:
            table[(user.cell.name, user.port)] = user
        user_index[name] = table
    user = user_index[name].get((cell.name, port))
    if user is None:
        raise RuntimeError(f"{cell.name}.{port} is not a user of {name}")
    return user


def port_net(cell, port):
    if port not in cell.ports:
        return None
    return cell.ports[port].net


def pin_name_of(cell):
    """Top-level port of an I/O buffer, taken from its pad net."""
    pad = port_net(cell, "B")
    return (pad.name if pad is not None else cell.name).split("$")[0]


def is_constant(net):
    """True for an undriven net and for the packer's constant LUTs."""
    driver = net.driver.cell
    if driver is None or driver.type in ("GND", "VCC"):
        return True
    return (driver.type == "TRELLIS_COMB" and param(driver, "MODE", "LOGIC") == "LOGIC"
            and all(port_net(driver, name) is None for name in ("A", "B", "C", "D")))

# ---------------------------------------------------------------- clock tree
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO")}
clock_cache = {}


# nextpnr binds each tile's global branch wire without the pip that feeds it,
# and neither nextpnr nor the Trellis database holds a delay for the spine from
# the DCCA to the branch, so a clock route may stop there. It is counted as
# equal for every sink of the clock and listed as not covered.
GLOBAL_STUBS = {}


def clock_path(cell, port):
    """Root net and the list of (step, min, max) from the root to a clock pin."""
    net = port_net(cell, port)
    if net is None:
        raise RuntimeError(f"{cell.name}.{port} has no clock net")
    key = (cell.name, port)
    if key in clock_cache:
        return clock_cache[key]
    driver = net.driver.cell
    if driver is None and not net_routes(net):
        # a port of an out-of-context run has no buffer or route
        note_uncovered("clock ports of an out-of-context design (taken as ideal)", net.name)
        clock_cache[key] = (net.name, [])
        return clock_cache[key]
    if driver is not None and driver.type == "DCCA":
        GLOBAL_STUBS.setdefault(net.name, 0)
    low, high, pips = arc(net, user_of(net, cell, port))
    steps = list(reversed(pips))
    if driver is not None and driver.type in CLOCK_BUFFERS:
        source_port, _ = CLOCK_BUFFERS[driver.type]
        root, upstream = clock_path(driver, source_port)
        # no Trellis figure exists for the clock buffer, so it counts as zero
        result = (root, upstream + [("cell " + driver.name, 0, 0)] + steps)
    elif driver is not None and driver.type == "TRELLIS_COMB" and param(driver, "MODE", "LOGIC") == "LOGIC":
        clocked = []
        for name in ("A", "B", "C", "D"):
            source = port_net(driver, name)
            if source is None or is_constant(source):
                continue
            clocked.append(name)
        if len(clocked) != 1:
            raise RuntimeError(f"clock of {cell.name}.{port} passes LUT {driver.name} with {len(clocked)} live inputs")
        root, upstream = clock_path(driver, clocked[0])
        result = (root, upstream + [("cell " + driver.name, LUT_DELAY[0], LUT_DELAY[1])] + steps)
    else:
        result = (net.name, steps)
    clock_cache[key] = result
    return result


def arrival(path):
    return sum(step[1] for step in path), sum(step[2] for step in path)


def clock_name(root):
    """Project name of a clock root, such as core_clk for $glbnet$core_clk."""
    if root.startswith("$glbnet$"):
        root = root[len("$glbnet$"):]
    return root.split("$")[0]

# ---------------------------------------------------------------- cell roles
# For each cell type: launch outputs (port -> clock port, clock-to-out) and
# checked inputs (port -> clock port, (setup, hold)).


def launch_of(cell, port):
    """(clock port, (min, max)) when the output is launched by a clock."""
    kind = cell.type
    if kind == "TRELLIS_FF" and port == "Q":
        return "CLK", FF_CLOCK_Q
    if kind == "TRELLIS_COMB" and param(cell, "MODE") == "DPRAM" and port == "F":
        return "WCK", RAM_WRITE_F
    if kind == "DP16KD" and port.startswith("DO"):
        side = port[2]
        delay = io_paths(block_ram_key(cell), lambda p: p == "CLK" + side, lambda p: p.startswith("DO" + side))
        return "CLK" + side, delay
    if kind in ("IOLOGIC", "SIOLOGIC") and port in ("RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3", "INFF"):
        return "CLK", io_paths(iologic_key(cell, port), lambda p: p == "CLK")
    if kind in ("IOLOGIC", "SIOLOGIC") and port in ("IOLDO", "IOLTO") and register_mode(cell):
        return "CLK", io_paths(iologic_key(cell, port), lambda p: p == "CLK")
    return None


def check_of(cell, port):
    """(clock port, (setup, hold)) of a checked input, or None."""
    kind = cell.type
    if kind == "TRELLIS_FF":
        if port in FF_CHECKS:
            return "CLK", FF_CHECKS[port]
        return None
    if kind == "TRELLIS_COMB" and param(cell, "MODE") == "DPRAM":
        for prefix in ("WAD", "WD", "WRE"):
            if port.startswith(prefix):
                return "WCK", RAM_CHECKS[prefix]
        return None
    if kind == "DP16KD":
        for prefix in ("DI", "AD", "CE", "CS", "WE", "OCE", "RST"):
            if port.startswith(prefix):
                side = port[len(prefix)] if len(port) > len(prefix) else None
                if side not in ("A", "B"):
                    return None
                found = checks(block_ram_key(cell), lambda p: p.startswith(prefix + side))
                if found is None:
                    note_uncovered("block RAM inputs without a Trellis hold figure", f"{cell.name}.{port}")
                    return None
                return "CLK" + side, found
        return None
    if kind in ("IOLOGIC", "SIOLOGIC") and register_mode(cell):
        if port == "PADDI" and port_net(cell, "INFF") is not None:
            return "CLK", checks(iologic_key(cell, port), lambda p: p == "DI")
        if port in ("TXDATA0", "TSDATA0"):
            return "CLK", checks(iologic_key(cell, port), lambda p: p == port)
        if port in ("CE", "LSR"):
            return "CLK", register_controls(cell, port)
        return None
    if kind in ("IOLOGIC", "SIOLOGIC"):
        if port.startswith("TXDATA") or port.startswith("TSDATA") or port in ("CE", "LSR"):
            found = checks(iologic_key(cell), lambda p: p == port)
            if found is None:
                note_uncovered("IOLOGIC inputs without a Trellis hold figure (taken as zero)", f"{cell.name}.{port}")
                return "CLK", (0, 0)
            return "CLK", found
        return None
    return None


def edge(cell, clock_port):
    mux = {"CLK": "CLKMUX", "WCK": "WCKMUX", "CLKA": "CLKAMUX", "CLKB": "CLKBMUX"}.get(clock_port)
    return "negedge" if mux and param(cell, mux) == "INV" else "posedge"


def comb_arcs(cell, port):
    """Input ports and the (min, max) delay to this output of a combinational cell."""
    kind = cell.type
    mode = param(cell, "MODE", "LOGIC")
    if kind == "TRELLIS_COMB" and mode in ("LOGIC", "CCU2", "DPRAM"):
        inputs = []
        delay = {"LOGIC": LUT_DELAY, "CCU2": CARRY_DELAY, "DPRAM": RAM_READ}[mode]
        for name in ("A", "B", "C", "D"):
            if port_net(cell, name) is not None:
                inputs.append((name, delay))
        if mode == "CCU2" and port_net(cell, "FCI") is not None:
            inputs.append(("FCI", CARRY_IN))
        return inputs
    if kind == "TRELLIS_RAMW":
        return [(name, (0, 0)) for name in ("A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1")
                if port_net(cell, name) is not None]
    return None

# ---------------------------------------------------------------- data arrival
# arrivals[net] maps a launch key (edge and clock root, or "pin <name>") to
# the earliest and latest time from the launch clock's root edge, the cells
# that launch them, and the least and greatest delay from the launching pin
# alone (clock-to-out, cells and wires, without the clock tree), and up to
# three of the launching cells.
arrivals = {}
IN_PROGRESS = object()


SOURCE_LIMIT = 3


def merge(table, key, low, high, low_cell, high_cell, data_low, data_high, sources):
    if key not in table:
        table[key] = [low, high, low_cell, high_cell, data_low, data_high, set(sources)]
        return
    entry = table[key]
    if len(entry[6]) < SOURCE_LIMIT:
        entry[6].update(list(sources)[:SOURCE_LIMIT])
    if low < entry[0]:
        entry[0], entry[2] = low, low_cell
    if high > entry[1]:
        entry[1], entry[3] = high, high_cell
    entry[4] = min(entry[4], data_low)
    entry[5] = max(entry[5], data_high)


def net_arrival(net):
    """Launch times at the driver pin of a net."""
    try:
        return walk_arrival(net)
    except RuntimeError:
        if arrivals.get(net.name) is IN_PROGRESS:
            del arrivals[net.name]
        raise


def walk_arrival(net):
    name = net.name
    cached = arrivals.get(name)
    if cached is IN_PROGRESS:
        raise RuntimeError(f"combinational loop through net {name}")
    if cached is not None:
        return cached
    arrivals[name] = IN_PROGRESS
    table = {}
    driver = net.driver.cell
    port = net.driver.port
    if driver is None or driver.type in ("GND", "VCC"):
        pass
    elif driver.type == "TRELLIS_IO":
        key = "pin " + pin_name_of(driver)
        delay = io_paths("PIO:IOTYPE=" + (driver.attrs["IO_TYPE"] if "IO_TYPE" in driver.attrs else "LVCMOS33"),
                         lambda p: p == "PAD", lambda p: p == "PADDI") or (0, 0)
        merge(table, key, delay[0], delay[1], driver.name, driver.name, delay[0], delay[1], [driver.name])
    elif driver.type == "EHXPLLL" and port == "LOCK":
        merge(table, "lock " + driver.name, 0, 0, driver.name, driver.name, 0, 0, [driver.name])
    else:
        launch = launch_of(driver, port)
        if launch is not None:
            clock_port, delay = launch
            root, path = clock_path(driver, clock_port)
            early, late = arrival(path)
            key = f"{edge(driver, clock_port)} {root}"
            merge(table, key, early + delay[0], late + delay[1], driver.name, driver.name, delay[0], delay[1],
                  [driver.name])
        inputs = comb_arcs(driver, port)
        if inputs is None and launch is None:
            note_uncovered(f"paths through {driver.type}.{port} (not modelled)", driver.name)
        for input_port, delay in inputs or []:
            source = port_net(driver, input_port)
            if is_constant(source):
                continue
            low, high, _ = arc(source, user_of(source, driver, input_port))
            for key, entry in net_arrival(source).items():
                merge(table, key, entry[0] + low + delay[0], entry[1] + high + delay[1], entry[2], entry[3],
                      entry[4] + low + delay[0], entry[5] + high + delay[1], entry[6])
    arrivals[name] = table
    return table

# ---------------------------------------------------------------- endpoints
hold_paths = []
crossing_paths = []
io_outputs = []
checked = 0


def common_credit(launch_path, capture_path):
    """Clock pessimism of the shared part of two clock paths."""
    credit = 0
    for left, right in zip(launch_path, capture_path):
        if left[0] != right[0]:
            break
        credit += left[2] - left[1]
    return credit


def launch_paths(net, budget, found, seen, spent=0):
    """Every launching cell reached within budget ps, with its least delay."""
    # a net reached again no faster than before adds nothing
    if spent > budget or seen.get(net.name, budget + 1) <= spent:
        return
    seen[net.name] = spent
    driver = net.driver.cell
    port = net.driver.port
    if driver is None or driver.type in ("GND", "VCC", "TRELLIS_IO"):
        return
    launch = launch_of(driver, port)
    if launch is not None:
        clock_port, delay = launch
        total = spent + delay[0]
        key = (driver.name, clock_port)
        if key not in found or total < found[key][0]:
            found[key] = (total, driver)
    for input_port, delay in comb_arcs(driver, port) or []:
        source = port_net(driver, input_port)
        if is_constant(source):
            continue
        low, _, _ = arc(source, user_of(source, driver, input_port))
        launch_paths(source, budget, found, seen, spent + low + delay[0])


def exact_hold(cell, port, clock_port, hold, capture_path, key):
    """Hold slack of one endpoint with the shared clock path credited."""
    net = port_net(cell, port)
    low, _, _ = arc(net, user_of(net, cell, port))
    capture_early, capture_late = arrival(capture_path)
    found = {}
    # a path slower than the capture clock's latest arrival and the hold time
    # cannot miss hold, whatever its launch arrival and shared-path credit
    launch_paths(net, capture_late + hold, found, {}, low)
    worst = None
    for (launch_name, launch_port), (data, launch_cell) in found.items():
        root, path = clock_path(launch_cell, launch_port)
        if f"{edge(launch_cell, launch_port)} {root}" != key:
            continue
        early, _ = arrival(path)
        slack = early + data - capture_late - hold + common_credit(path, capture_path)
        if worst is None or slack < worst[0]:
            worst = (slack, launch_name)
    return worst


# clock cells and the clock inputs that the clock walk follows
CONTROLLED = {"EHXPLLL": ("CLKI", "CLKFB"), "ECLKSYNCB": ("ECLKI",), "CLKDIVF": ("CLKI",),
              "ECLKBRIDGECS": ("CLK0", "CLK1"), "DCCA": ("CLKI",), "TRELLIS_ECLKBUF": ("ECLKI",)}

def check_input(cell_name, cell, port, info):
    """Record the hold and crossing paths that end at one cell input."""
    global checked
    if cell.type == "TRELLIS_IO":
        net = info.net
        table = net_arrival(net)
        low, high, _ = arc(net, user_of(net, cell, port))
        io_type = cell.attrs["IO_TYPE"] if "IO_TYPE" in cell.attrs else "LVCMOS33"
        buffer_pin = "PADDT" if port in ("T", "IOLTO") else "PADDO"
        pad = io_paths("PIO:IOTYPE=" + io_type, lambda p: p == buffer_pin, lambda p: p == "PAD") or (0, 0)
        for key, entry in table.items():
            io_outputs.append({"pin": pin_name_of(cell), "launch": key, "port": port,
                               "from": key if key.startswith(("pin ", "lock ")) else clock_name(key.split(" ", 1)[1]),
                               # from the launching pin: clock-to-out, wires and the output buffer
                               "min_ps": entry[4] + low + pad[0], "max_ps": entry[5] + high + pad[1]})
        return
    found = check_of(cell, port)
    if found is None:
        live = not is_constant(info.net)
        if cell.type in ("IOLOGIC", "SIOLOGIC") and port not in ("CLK", "ECLK") and live:
            note_uncovered("IOLOGIC inputs on edge clocks or delay controls (not timed)", f"{cell_name}.{port}")
        elif cell.type in CONTROLLED and port not in CONTROLLED[cell.type] and live:
            note_uncovered(f"{cell.type} control inputs (asynchronous, not timed)", f"{cell_name}.{port}")
        return
    clock_port, figures = found
    if figures is None:
        errors.append(f"no Trellis check for {cell.type} {cell_name}.{port}")
        return
    setup, hold = figures
    net = info.net
    if is_constant(net):
        return
    capture_root, capture_path = clock_path(cell, clock_port)
    capture_early, capture_late = arrival(capture_path)
    capture_key = f"{edge(cell, clock_port)} {capture_root}"
    low, high, _ = arc(net, user_of(net, cell, port))
    table = net_arrival(net)
    checked += 1
    q_net = port_net(cell, "Q") if cell.type == "TRELLIS_FF" else None
    if cell.type in ("IOLOGIC", "SIOLOGIC") and port == "PADDI":
        q_net = port_net(cell, "INFF")
    label = q_net.name if q_net is not None else cell_name
    for key, entry in table.items():
        earliest, latest, early_cell, late_cell, data_low, data_high, sources = entry
        earliest += low
        latest += high
        launch_root = key.split(" ", 1)[1]
        asynchronous = key.startswith("pin ") or key.startswith("lock ")
        if not asynchronous and launch_root == capture_root and key == capture_key:
            slack = earliest - capture_late - hold
            record = {"endpoint": label, "cell": cell_name, "port": port, "clock": clock_name(capture_root),
                      "slack_ps": slack, "launch": early_cell, "credited": False}
            if slack < 0:
                exact = exact_hold(cell, port, clock_port, hold, capture_path, key)
                if exact is None:
                    errors.append(f"hold path into {cell_name}.{port} lost on the exact walk")
                else:
                    record["slack_ps"], record["launch"], record["credited"] = exact[0], exact[1], True
            hold_paths.append(record)
        elif not asynchronous and launch_root == capture_root:
            note_uncovered("paths between opposite edges of one clock (half a period of margin)",
                           f"{early_cell} -> {cell_name}.{port}")
        else:
            crossing_paths.append({
                "endpoint": label, "cell": cell_name, "port": port,
                "from": key if asynchronous else clock_name(launch_root),
                "sources": len(sources),
                "to": clock_name(capture_root),
                "data_min_ps": data_low + low, "data_max_ps": data_high + high + setup,
                "arrive_min_ps": earliest - capture_late, "arrive_max_ps": latest - capture_early,
                "setup_ps": setup, "launch_max": late_cell, "launch_min": early_cell})


for cell_name, cell in ctx.cells:
    for port, info in items(cell.ports):
        if str(info.type) != "PortType.PORT_IN" or info.net is None:
            continue
        try:
            check_input(cell_name, cell, port, info)
        except RuntimeError as error:
            errors.append(str(error))

# ---------------------------------------------------------------- summary
clocks = {}
for record in hold_paths:
    entry = clocks.setdefault(record["clock"], {"endpoints": 0, "worst_slack_ps": None, "violations": 0})
    entry["endpoints"] += 1
    if entry["worst_slack_ps"] is None or record["slack_ps"] < entry["worst_slack_ps"]:
        entry["worst_slack_ps"] = record["slack_ps"]
        entry["worst"] = record
    if record["slack_ps"] < 0:
        entry["violations"] += 1

for name, count in GLOBAL_STUBS.items():
    if count:
        not_covered[f"global spine of {name} (no delay data, equal for every sink)"] = {
            "count": count, "examples": []}

roots = {}
for (cell_name, port), (root, path) in clock_cache.items():
    early, late = arrival(path)
    entry = roots.setdefault(clock_name(root), {"sinks": 0, "early_ps": early, "late_ps": late})
    entry["sinks"] += 1
    entry["early_ps"] = min(entry["early_ps"], early)
    entry["late_ps"] = max(entry["late_ps"], late)

result = {
    "database": CELLS_JSON,
    "routed": not UNROUTED,
    "checked_inputs": checked,
    "hold": {"clocks": clocks, "violations": [r for r in hold_paths if r["slack_ps"] < 0][:200]},
    "clock_roots": roots,
    "crossings": crossing_paths,
    "io_outputs": io_outputs,
    "not_covered": not_covered,
    "errors": errors,
    "figures": {"lut": LUT_DELAY, "carry": CARRY_DELAY, "carry_in": CARRY_IN, "ff_clock_q": FF_CLOCK_Q,
                "ram_read": RAM_READ, "ram_write": RAM_WRITE_F, "ff_checks": FF_CHECKS, "ram_checks": RAM_CHECKS},
}
with open(os.environ["ROUTED_DELAYS_OUT"], "w") as handle:
    json.dump(result, handle, indent=1)
print(f"routed_delays: {checked} checked inputs, {len(hold_paths)} hold paths, "
      f"{len(crossing_paths)} crossing paths, {len(errors)} errors")
