import argparse
import sys
from pathlib import Path

FIGURES = {
    "setup": "setup",
    "hold": "hold",
    "output_max": "clock-to-output max",
    "output_min": "clock-to-output min",
}

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, type=Path)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--limit-pct", type=float, required=True)
parser.add_argument("--limit-ps", type=float, required=True)
parser.add_argument("--report", required=True, type=Path)
args = parser.parse_args()


def load(path):
    clocks, ports, figures = {}, {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "port":
            ports[fields[1]] = (fields[2], int(fields[3]))
        elif fields[0] == "figure":
            port, clock, check, value, slack, kind = fields[1:]
            figures[(port, clock, check)] = (float(value), float(slack), kind)
    if not clocks or not ports:
        raise ValueError(f"{path} holds no clocks or no ports")
    return clocks, ports, figures


problems = []
summaries = []
report = []
worst = {}

for corner in args.corners:
    for mode in args.modes:
        label = f"{corner} {mode}"
        try:
            flat_clocks, flat_ports, flat = load(args.work / f"flat_{corner}_{mode}.tsv")
            top_clocks, top_ports, top = load(args.work / f"top_{corner}_{mode}.tsv")
        except (OSError, ValueError) as error:
            problems.append(f"{label}: cannot compare, {error}")
            continue

        # PORTS AND CLOCKS
        for name in sorted(set(flat_ports) ^ set(top_ports)):
            side = "block" if name in flat_ports else "top"
            problems.append(f"{label}: port {name} exists only in the {side}")
        for name in sorted(set(flat_clocks) | set(top_clocks)):
            if name not in flat_clocks or name not in top_clocks or abs(flat_clocks[name] - top_clocks[name]) > 0.01:
                problems.append(f"{label}: clock {name} differs, block {flat_clocks.get(name)}, top {top_clocks.get(name)}")
        limits = {
            name: max(args.limit_pct / 100 * period, args.limit_ps) for name, period in flat_clocks.items()
        }

        # FIGURES
        # A check must agree within the limit. A bound that ignores clock
        # latency may be tighter at the top, never looser by more than the limit.
        rows = []
        bounds = []
        for key in sorted(set(flat) | set(top)):
            port, clock, check = key
            figure = FIGURES[check]
            if key not in top:
                problems.append(f"{label}: {port} has no {figure} arc against {clock} in the model")
                continue
            if key not in flat:
                problems.append(f"{label}: {port} has a {figure} arc against {clock} that the block lacks")
                continue
            flat_value, _, flat_kind = flat[key]
            top_value, _, top_kind = top[key]
            difference = top_value - flat_value
            limit = limits.get(clock, args.limit_ps)
            if flat_kind != top_kind:
                problems.append(f"{label}: {port} {figure} against {clock} is a {flat_kind} in the block, a {top_kind} at the top")
            elif flat_kind == "bound":
                bounds.append((port, clock, flat_value, top_value, difference))
                if difference > limit:
                    problems.append(
                        f"{label}: {port} bound against {clock} is {difference:.2f} ps looser at the top (limit {limit:.1f} ps)"
                    )
            else:
                rows.append((abs(difference), port, clock, check, flat_value, top_value, difference, limit))
                if abs(difference) > limit:
                    problems.append(
                        f"{label}: {port} {figure} against {clock} is {top_value:.2f} ps at the top and "
                        f"{flat_value:.2f} ps in the block, {difference:+.2f} ps (limit {limit:.1f} ps)"
                    )
                worst[(corner, check)] = max(worst.get((corner, check), 0.0), abs(difference))

        if not rows:
            problems.append(f"{label}: no port is timed on both sides")

        # PORTS WITHOUT ARCS
        # Only a port that the block leaves unconnected may have no figure in
        # functional mode, where scan enable and test mode are free.
        timed = {port for port, _, _ in set(flat) | set(top)}
        unconnected = []
        untimed = []
        for name, (_, loads) in sorted(flat_ports.items()):
            if name in timed:
                continue
            if loads == 0:
                unconnected.append(name)
            elif mode == "func":
                problems.append(f"{label}: {name} has no arc in the model and no timed path in the block")
            else:
                untimed.append(name)

        checks = {check: [row for row in rows if row[3] == check] for check in FIGURES}
        parts = []
        for check, figure in FIGURES.items():
            if checks[check]:
                largest = max(checks[check])
                parts.append(f"{figure} {largest[0]:.2f} ps ({largest[1]})")
        limit_text = ", ".join(f"{limit:.1f} ps on {name}" for name, limit in sorted(limits.items()))
        summary = f"model {label}: {len(rows)} figures on {len(timed)} ports, worst {', '.join(parts)}; limit {limit_text}"
        summaries.append(summary)
        if bounds:
            spread = sorted(bound[4] for bound in bounds)
            names = " ".join(sorted({bound[0] for bound in bounds}))
            summaries.append(
                f"model {label}: {len(bounds)} bounds without clock latency ({names}), "
                f"top minus block {spread[0]:+.2f} to {spread[-1]:+.2f} ps"
            )
        if unconnected:
            summaries.append(f"model {label}: unconnected in the block, no arc expected: {' '.join(unconnected)}")
        if untimed:
            summaries.append(f"model {label}: not timed in this mode on either side: {' '.join(untimed)}")

        report.append(f"{label}")
        report.append(f"  {summary}")
        report.append(f"  {'port':<16} {'clock':<9} {'figure':<20} {'block ps':>9} {'top ps':>9} {'diff ps':>8} {'limit':>6}")
        for check in FIGURES:
            for row in sorted(checks[check], reverse=True)[:3]:
                _, port, clock, _, flat_value, top_value, difference, limit = row
                report.append(
                    f"  {port:<16} {clock:<9} {FIGURES[check]:<20} {flat_value:9.2f} {top_value:9.2f} {difference:+8.2f} {limit:6.1f}"
                )
        for port, clock, flat_value, top_value, difference in bounds:
            report.append(f"  {port:<16} {clock:<9} {'bound':<20} {flat_value:9.2f} {top_value:9.2f} {difference:+8.2f}")
        report.append("")

for line in summaries:
    print(f"views: {line}")
for problem in problems:
    print(f"views: model FAIL {problem}")

totals = []
for corner in args.corners:
    parts = []
    for check, figure in FIGURES.items():
        if (corner, check) in worst:
            parts.append(f"{figure} {worst[(corner, check)]:.2f}")
    totals.append(f"{corner} {', '.join(parts)} ps" if parts else f"{corner} not compared")
verdict = "FAIL" if problems else "PASS"
closing = f"model {verdict}, worst differences {'; '.join(totals)}"
if problems:
    closing += f", {len(problems)} problems"
print(f"views: {closing}, report in {args.report}")

report.append(closing)
report.extend(problems)
args.report.write_text("\n".join(report) + "\n")
sys.exit(1 if problems else 0)
