#!/usr/bin/env python3
# ============================================================================
# check_timing.py : clock, hold and crossing checks on nextpnr results
# ============================================================================
import argparse
import json
import os
import re
import sys

# nextpnr pads clock names with spaces to align its summary columns
FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CROSS_LINE = re.compile(r"Max delay\s+((?:posedge|negedge) \S+|<async>)\s+->\s+((?:posedge|negedge) \S+|<async>)\s*:\s+([\d.]+) ns")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")


def read_run(folder):
    """Return a dict of results for one nextpnr run, or raise on a missing part."""
    log_path = os.path.join(folder, "nextpnr.log")
    report_path = os.path.join(folder, "report.json")
    status_path = os.path.join(folder, "exit_status")
    for path in (log_path, report_path, status_path):
        if not os.path.exists(path):
            raise RuntimeError(f"missing {path}")
    log = open(log_path).read().splitlines()
    # the final timing summary follows the last "Routing complete" line
    start = max((i for i, line in enumerate(log) if "Routing complete" in line), default=None)
    if start is None:
        raise RuntimeError(f"{log_path}: routing did not complete")
    clocks = {}
    crossings = []
    # nextpnr prints a hold line only when it finds violations, so its absence
    # is no evidence that hold was analysed; it is reported as unchecked.
    holds = None
    for line in log[start:]:
        match = FMAX_LINE.search(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
            continue
        if "Max frequency for clock" in line:
            raise RuntimeError(f"{log_path}: clock line not parsed: {line.strip()}")
        match = CROSS_LINE.search(line)
        if match:
            crossings.append((match.group(1), match.group(2), float(match.group(3))))
            continue
        if "Max delay" in line:
            raise RuntimeError(f"{log_path}: crossing line not parsed: {line.strip()}")
        match = HOLD_LINE.search(line)
        if match:
            holds = (holds or 0) + int(match.group(1))
    if not clocks:
        raise RuntimeError(f"{log_path}: no clock summary after routing")
    # Verdicts are taken against the project's targets, because a routing
    # stage run without packing does not carry the derived PLL constraints
    # and nextpnr then judges those clocks against its default.
    judged = {}
    for name, target in CLOCK_MHZ.items():
        found = [clock for clock in clocks if clock_of(clock) == name]
        if len(found) != 1:
            raise RuntimeError(f"{log_path}: clock {name} found {len(found)} times in the summary")
        achieved, tool_target, _ = clocks[found[0]]
        judged[name] = (achieved, target, "PASS" if achieved >= target else "FAIL", tool_target)
    clocks = judged
    report = json.load(open(report_path))
    if "fmax" not in report:
        raise RuntimeError(f"{report_path}: no fmax section")
    status = int(open(status_path).read().strip())
    # A sign-off run must not have relaxed nextpnr's own checks.
    command_path = os.path.join(folder, "command")
    if os.path.exists(command_path):
        command = open(command_path).read()
        relaxed = [option for option in RELAXING_OPTIONS if option in command]
    else:
        relaxed = ["no command record"]
    result = {"clocks": clocks, "crossings": crossings, "holds": holds, "status": status,
              "relaxed": relaxed}
    result["crossing_errors"] = check_crossings(result)
    return result


RELAXING_OPTIONS = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops",
                    "--ignore-rel-clk")

CLOCK_MHZ = {"core_clk": 90.0, "reg_clk": 50.0, "rx_clk": 150.0, "tx_clk": 150.0, "osc_clk": 25.0}
CROSSINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "crossings.tsv")


def clock_of(endpoint):
    """Name of the project clock in a nextpnr endpoint such as 'posedge $glbnet$core_clk'."""
    for name in CLOCK_MHZ:
        if name in endpoint:
            return name
    return None


def check_crossings(result):
    """Every crossing between two clocks must be listed and within its bound."""
    listed = set()
    for line in open(CROSSINGS):
        if line.strip() and not line.startswith("#"):
            source, sink = line.split()[:2]
            listed.add((source, sink))
    errors = []
    seen = set()
    for source, sink, delay in result["crossings"]:
        source_clock, sink_clock = clock_of(source), clock_of(sink)
        if source_clock is None or sink_clock is None or source_clock == sink_clock:
            continue
        pair = (source_clock, sink_clock)
        seen.add(pair)
        bound = 1000.0 / max(CLOCK_MHZ[source_clock], CLOCK_MHZ[sink_clock])
        if pair not in listed:
            errors.append(f"crossing {source_clock} -> {sink_clock} is not listed in crossings.tsv")
        if delay > bound:
            errors.append(f"crossing {source_clock} -> {sink_clock}: {delay:.2f} ns over its bound of {bound:.2f} ns")
    for pair in sorted(listed - seen):
        errors.append(f"crossing {pair[0]} -> {pair[1]} is listed but missing from the report")
    return errors


def unapplied(result):
    """Clocks that nextpnr timed against another target than the project's."""
    return [name for name, (_, target, _, tool_target) in result["clocks"].items()
            if abs(tool_target - target) > 0.02 * target]


def run_passes(result):
    return (result["status"] == 0 and result["holds"] == 0 and not result["crossing_errors"]
            and not result["relaxed"] and not unapplied(result)
            and all(verdict == "PASS" for _, _, verdict, _ in result["clocks"].values()))


def print_run(name, result):
    hold = "not reported by nextpnr, unchecked" if result["holds"] is None else result["holds"]
    print(f"run {name}: exit {result['status']}, hold violations {hold}")
    print(f"  {'clock':<12}{'achieved':>10}{'target':>10}  verdict  {'nextpnr target':>14}")
    for clock, (achieved, target, verdict, tool_target) in sorted(result["clocks"].items()):
        print(f"  {clock:<12}{achieved:>10.2f}{target:>10.2f}  {verdict:<7}  {tool_target:>14.2f}")
    for clock in unapplied(result):
        print(f"  not a sign-off run: nextpnr timed {clock} against another target")
    for source, sink, delay in result["crossings"]:
        print(f"  crossing {source} -> {sink}: {delay:.2f} ns")
    for error in result["crossing_errors"]:
        print(f"  {error}")
    for option in result["relaxed"]:
        print(f"  not a sign-off run: {option}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", help="committed seed; the others are alternatives")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    results = {}
    for folder in args.runs:
        try:
            results[folder] = read_run(folder)
        except (RuntimeError, ValueError, json.JSONDecodeError) as error:
            print(f"check_timing: {error}")
            results[folder] = None
    for folder, result in results.items():
        if result is None:
            print(f"run {folder}: unreadable")
        else:
            print_run(folder, result)
    if args.seeds is None:
        ok = all(r is not None and run_passes(r) for r in results.values())
    else:
        committed = [f for f in results if f.endswith(f"seed{args.seeds}")]
        others = [f for f in results if f not in committed]
        if len(committed) != 1 or len(others) < 3:
            sys.exit("check_timing: need the committed seed and three others")
        committed_ok = results[committed[0]] is not None and run_passes(results[committed[0]])
        other_ok = any(results[f] is not None and run_passes(results[f]) for f in others)
        print(f"committed seed meets timing: {committed_ok}; another seed meets timing: {other_ok}")
        ok = committed_ok and other_ok
    if not ok:
        sys.exit("check_timing: timing not met")


if __name__ == "__main__":
    main()
