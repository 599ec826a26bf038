import argparse
import os
import sys

CLASSES = [
    ("crossing", lambda end, start: end.startswith("u_regs.hs_rdata")),
    ("corrector", lambda end, start: end.startswith("u_corrector.")),
    ("pll", lambda end, start: end.startswith("u_npll.")),
    ("west input", lambda end, start: start.startswith("smp_")),
    ("east output", lambda end, start: end.startswith("cor_")),
    ("all", lambda end, start: True),
]


def fail(message):
    print(f"path-classes: FAIL, {message}")
    sys.exit(1)


def read_setup(path):
    """Return (slack_ns, endpoint, startpoint) for every setup row."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number}: unparsed slack row")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is no number")
            if fields[1] == "max" and fields[2].endswith("setup"):
                rows.append((slack, fields[5], fields[6]))
    if not rows:
        fail(f"{path} holds no setup rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack of each class of path in a sign-off run")
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/g950")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--below", type=float, help="also count the setup endpoints below this slack, in ps")
    args = parser.parse_args()

    table = os.path.join(args.run, "timing", args.mode, args.corner, "sta.tsv")
    rows = read_setup(table)
    for name, member in CLASSES:
        chosen = [row for row in rows if member(row[1], row[2])]
        if not chosen:
            fail(f"{table} has no setup endpoint of the class {name}")
        slack, end, start = min(chosen)
        print(f"path-classes: {args.mode} {args.corner} {name:<12} {slack * 1000:+8.1f} ps  "
              f"{end} from {start} ({len(chosen)} endpoints)")
    if args.below is not None:
        units = {}
        for slack, end, start in rows:
            if slack * 1000 < args.below:
                unit = end.split(".")[0] if "." in end else "ports"
                units[unit] = units.get(unit, 0) + 1
        listed = ", ".join(f"{unit} {count}" for unit, count in sorted(units.items()))
        print(f"path-classes: {args.mode} {args.corner} below {args.below:+.1f} ps: "
              f"{sum(units.values())} endpoints ({listed or 'none'})")


if __name__ == "__main__":
    main()
