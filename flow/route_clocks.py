# ============================================================================
# route_clocks.py : clock constraints for the routing stage
# ============================================================================
# Run by nextpnr --pre-route. ROUTE_CLOCKS names a file of "net MHz" lines,
# the constraints that packing derived from the PLLs and edge clock dividers.
# Global promotion leaves the flip-flops on a $glbnet$ copy of a clock net,
# which gets the constraint as well. Edge
# clock nets that packing absorbed into the I/O logic no longer exist and are
# listed as such; the four logic clocks must all be found.
import os
import sys

LOGIC_CLOCKS = ("core_clk", "reg_clk", "rx_clk", "tx_clk")

names = set()
for item in ctx.nets:
    names.add(item.first)

applied = []
for line in open(os.environ["ROUTE_CLOCKS"]):
    if not line.strip():
        continue
    net, mhz = line.split()
    found = [candidate for candidate in (net, "$glbnet$" + net) if candidate in names]
    for candidate in found:
        ctx.addClock(candidate, float(mhz))
    if found:
        applied.append(net)
    else:
        print(f"route_clocks: net {net} ({mhz} MHz) is not in the packed design")

missing = [clock for clock in LOGIC_CLOCKS if clock not in applied]
if missing:
    print("route_clocks: no constraint applied for " + ", ".join(missing))
    sys.exit(1)
