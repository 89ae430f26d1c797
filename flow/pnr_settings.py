#!/usr/bin/env python3
# ============================================================================
# pnr_settings.py : copy a nextpnr design JSON with settings added
# ============================================================================
# usage: pnr_settings.py <in.json> <out.json> [key=value ...]
#
# nextpnr reads the "settings" object of the top module of its input JSON into
# its settings, and some of those have no command-line option (for example
# router2/bbMargin/x). This writes a copy of the design with the given
# settings added; the original is left as it is. A key that nextpnr does not
# know is not detected here, so the routing log records the settings in force.
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: pnr_settings.py <in.json> <out.json> [key=value ...]")
    source, target = sys.argv[1], sys.argv[2]
    pairs = []
    for item in sys.argv[3:]:
        if "=" not in item or item.startswith("="):
            sys.exit(f"pnr_settings: not a key=value pair: {item}")
        key, value = item.split("=", 1)
        pairs.append((key, value))
    design = json.load(open(source))
    # Yosys and nextpnr write attribute values as binary strings
    tops = [name for name, module in design["modules"].items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2) != 0]
    if len(tops) != 1:
        sys.exit(f"pnr_settings: expected one top module, found {len(tops)}")
    settings = design["modules"][tops[0]].setdefault("settings", {})
    for key, value in pairs:
        # A value of only 0 and 1 would be read back as a bit vector; nextpnr
        # marks such a string with a trailing space, which its reader removes.
        settings[key] = value + " " if set(value) <= {"0", "1"} else value
    with open(target, "w") as handle:
        json.dump(design, handle)
    for key, value in pairs:
        print(f"pnr_settings: {tops[0]}: {key} = {value}")


if __name__ == "__main__":
    main()
