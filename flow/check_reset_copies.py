#!/usr/bin/env python3
# ============================================================================
# check_reset_copies.py : core reset copies kept apart in the netlist
# ============================================================================
import json
import sys

EXPECTED = ["link_reset_copy", "counters_reset_copy"] + [f"match[{e}].reset_copy" for e in range(4)]


def main():
    path, top = sys.argv[1], sys.argv[2]
    module = json.load(open(path))["modules"][top]

    # ---------------------------------------------------------------- drivers and loads
    driver = {}
    loads = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if cell["port_directions"][port] == "output":
                    driver[bit] = (name, cell["type"])
                else:
                    loads[bit] = loads.get(bit, 0) + 1

    # ---------------------------------------------------------------- one flip-flop per copy
    nets = module["netnames"]
    seen = set()
    failed = False
    for name in EXPECTED:
        if name not in nets or len(nets[name]["bits"]) != 1:
            print(f"check_reset_copies: {name} missing from the netlist")
            failed = True
            continue
        bit = nets[name]["bits"][0]
        cell = driver.get(bit)
        if cell is None or cell[1] != "TRELLIS_FF" or cell[0] in seen:
            print(f"check_reset_copies: {name} is not a flip-flop of its own")
            failed = True
            continue
        seen.add(cell[0])
        print(f"{name:<24}{loads.get(bit, 0):>6} loads")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
