#!/usr/bin/env python3
# ============================================================================
# route_progress.py : router1 queue length over time from nextpnr logs
# ============================================================================
"""usage: route_progress.py <nextpnr log>...

For each log, prints the arcs still queued at the first progress line at or
after 1,800, 3,600, 5,400 and 7,200 s of routing, the last progress line, and
the routing time if the log reports "Routing complete".
"""
import re
import sys

MARKS = (1800, 3600, 5400, 7200)
LINE = re.compile(r"^Info:\s+(\d+)\s+\|\s+\d+\s+\d+\s+\|\s+\d+\s+\d+\s+\|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|\s*$")
DONE = re.compile(r"Router1 time ([\d.]+)s")


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    status = 0
    print(f"{'log':60s} " + " ".join(f"{m:>8d}" for m in MARKS) + f" {'last':>18s} {'routed (s)':>10s}")
    for path in sys.argv[1:]:
        points = []
        complete = False
        router_time = None
        with open(path, errors="replace") as log:
            for text in log:
                match = LINE.match(text)
                if match:
                    points.append((float(match.group(3)), int(match.group(2))))
                done = DONE.search(text)
                if done:
                    router_time = float(done.group(1))
                if "Routing complete" in text:
                    complete = True
        routed = router_time if complete else None
        if not points:
            print(f"route_progress.py: {path}: no router1 progress lines", file=sys.stderr)
            status = 1
            continue
        marks = []
        for mark in MARKS:
            later = [arcs for time, arcs in points if time >= mark]
            marks.append(f"{later[0]:8d}" if later else f"{'-':>8s}")
        last_time, last_arcs = points[-1]
        last = f"{last_arcs} ({last_time:.0f} s)"
        print(f"{path:60s} " + " ".join(marks) + f" {last:>18s} {routed if routed is not None else '-':>10}")
    return status


if __name__ == "__main__":
    sys.exit(main())
