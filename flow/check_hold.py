#!/usr/bin/env python3
# ============================================================================
# check_hold.py : hold verdict from the routed delays of one run
# ============================================================================
import argparse
import json
import os
import sys

LOGIC_CLOCKS = ("core_clk", "reg_clk", "rx_clk", "tx_clk")


def read_hold(path, clocks=LOGIC_CLOCKS):
    """Hold result of one routed_delays.json; raises on anything missing."""
    if not os.path.exists(path):
        raise RuntimeError(f"missing {path}")
    data = json.load(open(path))
    for section in ("routed", "checked_inputs", "hold", "errors", "not_covered"):
        if section not in data:
            raise RuntimeError(f"{path}: no {section} section")
    if not data["routed"]:
        raise RuntimeError(f"{path}: made from an unrouted design")
    if data["errors"]:
        raise RuntimeError(f"{path}: {len(data['errors'])} extraction errors, first: {data['errors'][0]}")
    if data["checked_inputs"] == 0:
        raise RuntimeError(f"{path}: no checked inputs")
    found = data["hold"]["clocks"]
    missing = [clock for clock in clocks if clock not in found or found[clock]["endpoints"] == 0]
    if missing:
        raise RuntimeError(f"{path}: no hold paths for {', '.join(missing)}")
    return data


def hold_passes(data):
    return all(entry["violations"] == 0 for entry in data["hold"]["clocks"].values())


def print_hold(data, indent="  "):
    print(f"{indent}{'hold':<12}{'endpoints':>10}{'worst (ns)':>12}{'violations':>12}  worst endpoint")
    for clock, entry in sorted(data["hold"]["clocks"].items()):
        worst = entry.get("worst", {})
        print(f"{indent}{clock:<12}{entry['endpoints']:>10}{entry['worst_slack_ps'] / 1000:>12.3f}"
              f"{entry['violations']:>12}  {worst.get('endpoint', '')} from {worst.get('launch', '')}")
    for record in data["hold"]["violations"][:10]:
        print(f"{indent}hold violation {record['slack_ps'] / 1000:.3f} ns: {record['launch']} -> "
              f"{record['cell']}.{record['port']} ({record['clock']})")
    for reason, entry in sorted(data["not_covered"].items()):
        print(f"{indent}not covered: {reason}, {entry['count']} ({', '.join(entry['examples'][:2])})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", default=",".join(LOGIC_CLOCKS))
    parser.add_argument("delays", nargs="+", help="routed_delays.json of each run")
    args = parser.parse_args()
    clocks = [clock for clock in args.clocks.split(",") if clock]
    ok = True
    for path in args.delays:
        try:
            data = read_hold(path, clocks)
        except (RuntimeError, ValueError, KeyError) as error:
            print(f"check_hold: {error}")
            ok = False
            continue
        passed = hold_passes(data)
        print(f"{path}: hold {'met' if passed else 'not met'}")
        print_hold(data)
        ok = ok and passed
    if not ok:
        sys.exit("check_hold: hold not met or not checked")


if __name__ == "__main__":
    main()
