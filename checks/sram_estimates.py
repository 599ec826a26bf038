#!/usr/bin/env python3
"""Print the SRAM power estimates of a level's sign-off limits as 'MACRO MW ...'.

The own IR check loads each SRAM at the figure that sign-off's power uses for
the same level ([power] macro_mw of the limits file), so that the two solves
load the memories alike.
"""
import sys
import tomllib

path = sys.argv[1]
with open(path, "rb") as handle:
    limits = tomllib.load(handle)
estimates = limits.get("power", {}).get("macro_mw", {})
if not estimates:
    sys.exit(f"sram_estimates: {path} gives no [power] macro_mw")
print(" ".join(f"{name} {float(mw):g}" for name, mw in sorted(estimates.items())))
