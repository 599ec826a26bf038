#!/usr/bin/env python3
import sys
import tomllib

path = sys.argv[1]
with open(path, "rb") as handle:
    limits = tomllib.load(handle)
estimates = limits.get("power", {}).get("macro_mw", {})
if not estimates:
    sys.exit(f"sram_estimates: {path} gives no [power] macro_mw")
print(" ".join(f"{name} {float(mw):g}" for name, mw in sorted(estimates.items())))
