import json
import sys

source, target, period_ns, flow_config, sdc = sys.argv[1:6]
design = json.load(open(source))

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit(f"design_grade: {source} has {len(clocks)} clocks on clk, one expected")
clocks[0]["period_ns"] = float(period_ns)
clocks[0]["target_ns"] = float(period_ns)

runs = design["bench"]["plusargs"]
if not runs or any("+period_ns=" in run for run in runs):
    raise SystemExit(f"design_grade: {source} has no bench runs, or one that sets the period already")
design["bench"]["plusargs"] = [f"{run} +period_ns={period_ns}" for run in runs]
design["flow"] = {"config": flow_config, "sdc": [sdc]}

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
