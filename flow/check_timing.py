#!/usr/bin/env python3
# ============================================================================
# check_timing.py : clock, hold and crossing checks on nextpnr results
# ============================================================================
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_hold  # noqa: E402

# nextpnr pads clock names with spaces to align its summary columns, and
# prints a missed clock as an ERROR line when --timing-allow-fail is absent
FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
PAIR_LINE = re.compile(r"Max delay\s+((?:posedge|negedge) \S+|<async>)\s+->\s+((?:posedge|negedge) \S+|<async>)\s*:\s+([\d.]+) ns")

CLOCK_MHZ = {"core_clk": 90.0, "reg_clk": 50.0, "rx_clk": 150.0, "tx_clk": 150.0, "osc_clk": 25.0}
LOGIC_CLOCKS = ("core_clk", "reg_clk", "rx_clk", "tx_clk")
CROSSINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "crossings.tsv")

# A sign-off run must not have relaxed nextpnr's checks or used a trial setting.
RELAXING_OPTIONS = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops",
                    "--ignore-rel-clk", "--no-tmdriv")


def clock_of(endpoint):
    """Name of the project clock in a nextpnr endpoint such as 'posedge $glbnet$core_clk'."""
    for name in CLOCK_MHZ:
        if name in endpoint:
            return name
    return None


def read_seconds(folder, name):
    path = os.path.join(folder, name)
    return float(open(path).read().split()[0]) if os.path.exists(path) else None

# ---------------------------------------------------------------- crossing table


def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            raise RuntimeError(f"{path}:{number}: expected 7 tab-separated fields, found {len(fields)}")
        ident, source, sink, pattern, kind, bound, derivation = fields
        if kind not in ("gray", "held", "sync", "reset", "output"):
            raise RuntimeError(f"{path}:{number}: unknown kind {kind}")
        rows.append({"id": ident, "from": source, "to": sink, "pattern": pattern, "kind": kind,
                     "bound_ns": float(bound), "derivation": derivation, "paths": []})
    return rows


def matches_pattern(name, pattern):
    """Endpoint pattern in which only * is special, so bus indices stay literal."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def source_class(name):
    """Clock of a launch, or 'pin' and 'lock' for asynchronous sources."""
    return name.split(" ", 1)[0] if " " in name else name


def judge_crossings(records, outputs, rows):
    """Assign every routed crossing path to a table row and judge each row."""
    errors = []
    for record in outputs:
        for row in rows:
            if row["kind"] == "output" and row["from"] == record["from"] and matches_pattern(record["pin"], row["pattern"]):
                row["paths"].append(dict(record, data_max_ps=record["max_ps"]))
                break
    for record in records:
        source = source_class(record["from"])
        matches = [row for row in rows if row["kind"] != "output" and row["from"] == source and row["to"] == record["to"]
                   and matches_pattern(record["endpoint"], row["pattern"])]
        if not matches:
            errors.append(f"unlisted crossing {record['from']} -> {record['to']} into {record['endpoint']} "
                          f"({record['cell']}.{record['port']}, from {record['launch_max']})")
            continue
        matches[0]["paths"].append(record)
    # Every row must be reached. A row that names no crossing would accept a
    # later direct path into its registers against its bound.
    for row in rows:
        if not row["paths"]:
            errors.append(f"{row['id']} {row['from']} -> {row['to']} {row['pattern']}: "
                          f"no routed path reaches this row")
    for row in rows:
        paths = row["paths"]
        if not paths:
            row["figure_ns"] = None
            continue
        if row["kind"] == "gray":
            # skew between the bits of one pointer, bus by bus
            buses = {}
            for record in paths:
                buses.setdefault(re.sub(r"\[\d+\]$", "", record["endpoint"]), []).append(record)
            row["figure_ns"] = max((max(r["arrive_max_ps"] for r in bus) - min(r["arrive_min_ps"] for r in bus)) / 1000
                                   for bus in buses.values())
        else:
            row["figure_ns"] = max(record["data_max_ps"] for record in paths) / 1000
        row["worst_ns"] = max(record["data_max_ps"] for record in paths) / 1000
        if row["figure_ns"] > row["bound_ns"]:
            errors.append(f"{row['id']} {row['pattern']}: {row['kind']} {row['figure_ns']:.2f} ns over its "
                          f"bound of {row['bound_ns']:.2f} ns ({row['derivation']})")
        if row["kind"] in ("gray", "sync"):
            for record in paths:
                if record["sources"] > 1:
                    errors.append(f"{row['id']} {record['endpoint']}: synchronizer fed by {record['sources']}"
                                  f"{'+' if record['sources'] >= 3 else ''} launching cells through logic")
    return errors

# ---------------------------------------------------------------- one run


def read_run(folder, table_path):
    """Results of one nextpnr run; raises on a missing part."""
    log_path = os.path.join(folder, "nextpnr.log")
    report_path = os.path.join(folder, "report.json")
    status_path = os.path.join(folder, "exit_status")
    delays_path = os.path.join(folder, "routed_delays.json")
    for path in (log_path, report_path, status_path):
        if not os.path.exists(path):
            raise RuntimeError(f"missing {path}")
    log = open(log_path).read().splitlines()
    # the final timing summary follows the last "Routing complete" line
    start = max((i for i, line in enumerate(log) if "Routing complete" in line), default=None)
    if start is None:
        raise RuntimeError(f"{log_path}: routing did not complete")
    clocks = {}
    pairs = []
    for line in log[start:]:
        match = FMAX_LINE.search(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
            continue
        if "Max frequency for clock" in line:
            raise RuntimeError(f"{log_path}: clock line not parsed: {line.strip()}")
        match = PAIR_LINE.search(line)
        if match:
            pairs.append((match.group(1), match.group(2), float(match.group(3))))
            continue
        if "Max delay" in line:
            raise RuntimeError(f"{log_path}: clock pair line not parsed: {line.strip()}")
    if not clocks:
        raise RuntimeError(f"{log_path}: no clock summary after routing")
    judged = {}
    for name in LOGIC_CLOCKS:
        found = [clock for clock in clocks if clock_of(clock) == name]
        if len(found) != 1:
            raise RuntimeError(f"{log_path}: clock {name} found {len(found)} times in the summary")
        achieved, tool_target, _ = clocks[found[0]]
        target = CLOCK_MHZ[name]
        judged[name] = (achieved, target, "PASS" if achieved >= target else "FAIL", tool_target)
    report = json.load(open(report_path))
    for section in ("fmax", "critical_paths"):
        if section not in report:
            raise RuntimeError(f"{report_path}: no {section} section")
    status = int(open(status_path).read().strip())
    # Without --timing-allow-fail nextpnr exits with 1 after writing every file
    # when a clock misses, so that status alone is a timing miss, not a crash.
    missed = [name for name, entry in judged.items() if entry[2] == "FAIL" or entry[3] > entry[0]]
    if status not in (0, 1) or (status == 1 and not missed):
        raise RuntimeError(f"{folder}: nextpnr exit status {status} without a missed clock")
    command_path = os.path.join(folder, "command")
    if os.path.exists(command_path):
        command = open(command_path).read()
        relaxed = [option for option in RELAXING_OPTIONS if option in command]
    else:
        relaxed = ["no command record"]
    hold = check_hold.read_hold(delays_path)
    rows = read_table(table_path)
    crossing_errors = judge_crossings(hold["crossings"], hold["io_outputs"], rows)
    return {"clocks": judged, "pairs": pairs, "status": status, "relaxed": relaxed, "hold": hold,
            "rows": rows, "crossing_errors": crossing_errors,
            "place_s": read_seconds(folder, "place_seconds"), "route_s": read_seconds(folder, "route_seconds")}


def unapplied(result):
    """Clocks that nextpnr timed against another target than the project's."""
    return [name for name, (_, target, _, tool_target) in result["clocks"].items()
            if abs(tool_target - target) > 0.02 * target]


def run_passes(result):
    return (check_hold.hold_passes(result["hold"]) and not result["crossing_errors"]
            and not result["relaxed"] and not unapplied(result)
            and all(verdict == "PASS" for _, _, verdict, _ in result["clocks"].values()))


def seconds(value):
    return "not recorded" if value is None else f"{value:,.0f} s"


def print_run(name, result):
    print(f"run {name}: exit {result['status']}, placement {seconds(result['place_s'])}, "
          f"routing {seconds(result['route_s'])}")
    print(f"  {'clock':<12}{'achieved':>10}{'target':>10}  verdict  {'nextpnr target':>14}")
    for clock, (achieved, target, verdict, tool_target) in sorted(result["clocks"].items()):
        print(f"  {clock:<12}{achieved:>10.2f}{target:>10.2f}  {verdict:<7}  {tool_target:>14.2f}")
    for clock in unapplied(result):
        print(f"  not a sign-off run: nextpnr timed {clock} against another target")
    check_hold.print_hold(result["hold"])
    print(f"  {'crossing':<5}{'from':>10}{'to':>10}  {'kind':<6}{'figure':>8}{'bound':>8}{'worst':>8}  paths  endpoint")
    for row in result["rows"]:
        figure = "-" if row.get("figure_ns") is None else f"{row['figure_ns']:.2f}"
        worst = "-" if row.get("worst_ns") is None else f"{row['worst_ns']:.2f}"
        print(f"  {row['id']:<5}{row['from']:>10}{row['to']:>10}  {row['kind']:<6}{figure:>8}"
              f"{row['bound_ns']:>8.2f}{worst:>8}  {len(row['paths']):>5}  {row['pattern']}")
    for source, sink, delay in result["pairs"]:
        print(f"  nextpnr clock pair {source} -> {sink}: {delay:.2f} ns")
    for error in result["crossing_errors"]:
        print(f"  {error}")
    for option in result["relaxed"]:
        print(f"  not a sign-off run: {option}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", help="committed seed; the others are alternatives")
    parser.add_argument("--crossings", default=CROSSINGS, help="crossing table")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    results = {}
    for folder in args.runs:
        try:
            results[folder] = read_run(folder, args.crossings)
        except (RuntimeError, ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"check_timing: {error}")
            results[folder] = None
    verdicts = {}
    for folder, result in results.items():
        if result is None:
            print(f"run {folder}: unreadable, fails")
            verdicts[folder] = False
        else:
            print_run(folder, result)
            verdicts[folder] = run_passes(result)
            print(f"run {folder}: {'meets' if verdicts[folder] else 'misses'} clocks, hold and crossings")
    if args.seeds is None:
        ok = all(verdicts.values())
    else:
        committed = [f for f in results if os.path.basename(os.path.normpath(f)) == f"seed{args.seeds}"]
        others = [f for f in results if f not in committed]
        if len(committed) != 1 or len(others) < 3:
            sys.exit("check_timing: need the committed seed and three others")
        committed_ok = verdicts[committed[0]]
        other_ok = any(verdicts[f] for f in others)
        print(f"committed seed meets timing: {committed_ok}; another seed meets timing: {other_ok}")
        ok = committed_ok and other_ok
    if not ok:
        sys.exit("check_timing: timing not met")


if __name__ == "__main__":
    main()
