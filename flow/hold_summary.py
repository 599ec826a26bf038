import argparse
import csv
import sys
from collections import defaultdict

CLASSES = [
    "scan input",
    "functional core_clk",
    "functional apb_clk",
    "crossing in shift",
    "other in shift",
    "functional crossing",
    "functional other",
    "untimed",
]


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"hold_summary: FAIL, {path} holds no buffers")
    return {row["buffer"]: row for row in rows}


def endpoint_kind(endpoint):
    if endpoint == "-":
        return "none"
    if endpoint.endswith("/SI"):
        return "scan SI"
    if "u_macro/" in endpoint:
        return "SRAM pin"
    if "/" not in endpoint:
        return "output port"
    return "register pin"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed layout by the class of path they fix")
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--power", help="instance power table of a sign-off run (instances.tsv)")
    args = parser.parse_args()

    func = read(args.func)
    shift = read(args.shift)
    if set(func) != set(shift):
        sys.exit("hold_summary: FAIL, the two modes list different buffers")

    corners = [key[len("slack_ps_"):] for key in next(iter(func.values())) if key.startswith("slack_ps_")]
    table = defaultdict(lambda: {"count": 0, "area": 0.0, "binding": defaultdict(int), "slack": [],
                                 "kinds": defaultdict(int)})
    for name, row in func.items():
        chosen = row if row["class"] != "untimed" else shift[name]
        cls = chosen["class"]
        if chosen["endpoint"].endswith("/SI"):
            cls = "scan input"
        entry = table[cls]
        entry["count"] += 1
        entry["area"] += float(row["area_um2"])
        entry["kinds"][endpoint_kind(chosen["endpoint"])] += 1
        slacks = {c: float(chosen[f"slack_ps_{c}"]) for c in corners if chosen[f"slack_ps_{c}"] != ""}
        if slacks:
            corner = min(slacks, key=slacks.get)
            entry["binding"][corner] += 1
            entry["slack"].append(slacks[corner])

    total = sum(e["count"] for e in table.values())
    area = sum(e["area"] for e in table.values())
    power = ""
    if args.power:
        with open(args.power, newline="") as handle:
            rows = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}
        missing = [name for name in func if name not in rows]
        if missing:
            sys.exit(f"hold_summary: FAIL, {len(missing)} hold buffers missing from {args.power}, such as {missing[0]}")
        all_w = sum(float(row["total_w"]) for row in rows.values())
        hold_w = sum(float(rows[name]["total_w"]) for name in func)
        power = f", {hold_w * 1e3:.3f} mW of {all_w * 1e3:.2f} mW on the workload window"
    print(f"hold buffers, {args.label}: {total} buffers, {area:.1f} um2{power}")
    header = f"{'class':22} {'buffers':>7} {'area um2':>9}  " + "  ".join(
        f"{'tightest ' + c:>14}" for c in corners) + f"  {'median slack':>12}  endpoints"
    print(header)
    for cls in CLASSES + sorted(set(table) - set(CLASSES)):
        if cls not in table:
            continue
        entry = table[cls]
        slacks = sorted(entry["slack"])
        median = f"{slacks[len(slacks) // 2]:.1f}" if slacks else "-"
        kinds = ", ".join(f"{k} {v}" for k, v in sorted(entry["kinds"].items(), key=lambda kv: -kv[1]))
        print(f"{cls:22} {entry['count']:7d} {entry['area']:9.1f}  " + "  ".join(
            f"{entry['binding'][c]:14d}" for c in corners) + f"  {median:>12}  {kinds}")


if __name__ == "__main__":
    main()
