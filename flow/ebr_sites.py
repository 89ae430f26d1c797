# ============================================================================
# ebr_sites.py : list the device's DP16KD sites (run inside nextpnr)
# ============================================================================
# usage: EBR_SITES_OUT=<file> nextpnr-ecp5 <device options> --json <empty design> --run flow/ebr_sites.py
# Writes one site name ("X<x>/Y<y>/EBR<n>") per line for flow/floorplan.py.
import os

with open(os.environ["EBR_SITES_OUT"], "w") as sites:
    for bel in ctx.getBels():  # noqa: F821 (ctx is nextpnr's context)
        if ctx.getBelType(bel) == "DP16KD":  # noqa: F821
            sites.write(str(bel) + "\n")
