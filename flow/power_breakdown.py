import argparse
import collections
import re
import sys

# Units of the block, by the first name of an instance's path, and the class
# of each library cell. An instance that carries no unit in its name (a
# synthesized or repair cell) is shared among the units whose registers or
# output ports its output reaches.
UNIT_OF_PREFIX = {
    "u_ingest": "ingest and capture", "u_capture": "ingest and capture",
    "u_npll": "PLL", "u_lms": "LMS", "u_conv": "LMS", "u_corrector": "corrector",
    "u_coef": "coefficient store and APB", "u_regs": "coefficient store and APB",
    "u_apb": "coefficient store and APB", "u_core_rst": "coefficient store and APB",
    "u_apb_rst": "coefficient store and APB",
}
UNITS = ["ingest and capture", "PLL", "LMS", "corrector", "coefficient store and APB", "clock"]
PORT_UNIT = [("cor_", "corrector"), ("apb_", "coefficient store and APB"), ("smp_", "ingest and capture")]
SEQUENTIAL = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DHL|DLL|ASYNC|DFFASRHQN)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
NO_POWER = re.compile(r"^(DECAP|FILLER|TAPCELL)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLASSES = ["SRAM (estimate)", "clock network", "registers", "combinational", "hold buffers", "spares"]


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, flags=re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\")
        conn = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net.startswith("{"):
                for index, bit in enumerate(reversed(net.strip("{} ").split(","))):
                    conn[f"{pin}[{index}]"] = bit.strip().lstrip("\\").strip()
            elif net:
                conn[pin] = net.lstrip("\\").strip()
        cells[name] = (master, conn)
    aliases = collections.defaultdict(list)
    for target, source in re.findall(r"\n\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", body):
        aliases[source.lstrip("\\")].append(target.lstrip("\\"))
    return cells, aliases


def parse_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def unit_of(name):
    first = name.split(".")[0]
    if first in UNIT_OF_PREFIX:
        return UNIT_OF_PREFIX[first]
    if name.startswith("eco1_"):
        return "ingest and capture"
    return None


def main():
    parser = argparse.ArgumentParser(description="Power by class and unit from sign-off's per-instance power.")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sram-mw", type=float, required=True, help="fixed SRAM estimate added by sign-off")
    parser.add_argument("--clock-hz", type=float, required=True)
    parser.add_argument("--hold-below", type=float, default=0.02,
                        help="a register holds if its output toggles in fewer than this share of cycles")
    parser.add_argument("--change-above", type=float, default=0.5,
                        help="a register changes in most cycles if its output toggles in more than this share")
    parser.add_argument("--registers", help="write one line a register here")
    parser.add_argument("--group-registers", help="write the registers grouped by RTL register name here")
    args = parser.parse_args()

    cells, aliases = parse_netlist(args.netlist)
    activity = parse_activity(args.activity)
    power = {}
    for line in open(args.instances):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
    missing = [name for name in power if name not in cells and not NO_POWER.match(power[name][0])]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances of the power table are not in the netlist, "
                 f"such as {missing[0]}")

    loads = collections.defaultdict(list)
    for name, (master, conn) in cells.items():
        for pin, net in conn.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))

    # CLOCK NETWORK: from the clock ports through buffers, inverters and gates.
    clock_cells = {}
    gated_by = {}
    frontier = [("clk", None), ("pclk", None)]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master = cells[name][0]
            if SEQUENTIAL.match(master) or master.startswith("fakeram"):
                if pin in ("CLK", "clk"):
                    gated_by[name] = gate
                continue
            if master.startswith("ICG") and pin == "CLK":
                clock_cells[name] = "gate"
                frontier.append((cells[name][1]["GCLK"], name))
            elif BUFFER.match(master) and not name.startswith("spare_"):
                clock_cells[name] = "tree"
                out = cells[name][1].get("Y")
                if out:
                    frontier.append((out, gate))

    # UNITS OF THE UNNAMED CELLS: the units of the registers and ports in their fanout.
    def endpoints_units(start_net, memo, depth=0):
        if start_net in memo:
            return memo[start_net]
        memo[start_net] = collections.Counter()
        found = collections.Counter()
        if start_net.startswith(tuple(p for p, _ in PORT_UNIT)):
            for prefix, unit in PORT_UNIT:
                if start_net.startswith(prefix):
                    found[unit] += 1
        for alias in aliases.get(start_net, []):
            found.update(endpoints_units(alias, memo, depth + 1))
        for name, pin in loads[start_net]:
            master, conn = cells[name]
            own = unit_of(name)
            if SEQUENTIAL.match(master) or master.startswith("fakeram") or master.startswith("ICG"):
                found[own or "coefficient store and APB"] += 1
                continue
            if own and not name.startswith("spare_"):
                found[own] += 1
                continue
            for out_pin, out in conn.items():
                if out_pin in OUTPUTS:
                    found.update(endpoints_units(out, memo, depth + 1))
        total = sum(found.values())
        share = collections.Counter({u: c / total for u, c in found.items()}) if total else collections.Counter()
        memo[start_net] = share
        return share

    sys.setrecursionlimit(100000)
    memo = {}
    cls_total = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    unit_total = collections.defaultdict(lambda: collections.defaultdict(float))
    reg_rows = []
    unassigned = 0.0
    for name, (cell, internal, switching, leakage) in power.items():
        if NO_POWER.match(cell) or cell.startswith("fakeram"):
            continue
        if name.startswith("spare_"):
            cls = "spares"
        elif name in clock_cells:
            cls = "clock network"
        elif SEQUENTIAL.match(cell):
            cls = "registers"
        elif re.match(r"^hold\d+$", name):
            cls = "hold buffers"
        else:
            cls = "combinational"
        for i, value in enumerate((internal, switching, leakage)):
            cls_total[cls][i] += value
        total = internal + switching + leakage
        if cls == "clock network":
            unit_total["clock"][cls] += total
            continue
        own = unit_of(name)
        if own:
            unit_total[own][cls] += total
        else:
            outs = [net for pin, net in cells[name][1].items() if pin in OUTPUTS]
            share = collections.Counter()
            for net in outs:
                share.update(endpoints_units(net, memo))
            norm = sum(share.values())
            if norm == 0:
                unit_total["unassigned"][cls] += total
                unassigned += total
            else:
                for unit, part in share.items():
                    unit_total[unit][cls] += total * part / norm
        if cls == "registers":
            conn = cells[name][1]
            qnet = conn.get("QN") or conn.get("Q")
            qpin = "QN" if "QN" in conn else "Q"
            density = activity.get(f"{name}.{qpin}", (0.0, 0.0))[0]
            reg_rows.append((name, cell, internal, switching, leakage, density / args.clock_hz,
                             gated_by.get(name)))

    logic_mw = sum(sum(v) for v in cls_total.values()) * 1e3
    print(f"logic {logic_mw:.3f} mW, SRAM estimates {args.sram_mw:.3f} mW, total {logic_mw + args.sram_mw:.3f} mW")
    print()
    print("| class | internal mW | switching mW | leakage mW | total mW |")
    print("| --- | --- | --- | --- | --- |")
    print(f"| SRAM (estimate) | | | | {args.sram_mw:.3f} |")
    for cls in CLASSES[1:]:
        i, s, l = (x * 1e3 for x in cls_total[cls])
        print(f"| {cls} | {i:.3f} | {s:.3f} | {l:.4f} | {i + s + l:.3f} |")
    print()
    print("| unit | " + " | ".join(CLASSES[1:]) + " | total mW |")
    print("| --- | " + " | ".join("---" for _ in CLASSES[1:]) + " | --- |")
    for unit in UNITS + (["unassigned"] if unassigned else []):
        row = [unit_total[unit][cls] * 1e3 for cls in CLASSES[1:]]
        print(f"| {unit} | " + " | ".join(f"{v:.3f}" for v in row) + f" | {sum(row):.3f} |")
    print()

    # REGISTERS BY ACTIVITY AND CLOCK
    bands = [("change in most cycles", lambda r: r[5] > args.change_above),
             ("change in some cycles", lambda r: args.hold_below <= r[5] <= args.change_above),
             ("hold", lambda r: r[5] < args.hold_below)]
    print(f"registers by output toggles a cycle (hold below {args.hold_below}, most cycles above "
          f"{args.change_above}), free tree or behind a gate:")
    print()
    print("| registers | clock | count | internal mW | switching mW | total mW |")
    print("| --- | --- | --- | --- | --- | --- |")
    for band, test in bands:
        for clock, ctest in (("free tree", lambda r: r[6] is None), ("gated", lambda r: r[6] is not None)):
            rows = [r for r in reg_rows if test(r) and ctest(r)]
            i = sum(r[2] for r in rows) * 1e3
            s = sum(r[3] for r in rows) * 1e3
            print(f"| {band} | {clock} | {len(rows)} | {i:.3f} | {s:.3f} | {i + s + sum(r[4] for r in rows) * 1e3:.3f} |")
    print()
    print("holding registers on the free tree by unit:")
    print()
    print("| unit | count | total mW |")
    print("| --- | --- | --- |")
    held = [r for r in reg_rows if r[5] < args.hold_below and r[6] is None]
    by_unit = collections.defaultdict(list)
    for r in held:
        by_unit[unit_of(r[0]) or "unnamed"].append(r)
    for unit, rows in sorted(by_unit.items(), key=lambda kv: -sum(r[2] + r[3] + r[4] for r in kv[1])):
        print(f"| {unit} | {len(rows)} | {sum(r[2] + r[3] + r[4] for r in rows) * 1e3:.3f} |")

    if args.registers:
        with open(args.registers, "w") as out:
            out.write("register\tcell\tinternal_uw\tswitching_uw\ttoggles_a_cycle\tgate\n")
            for r in sorted(reg_rows):
                out.write(f"{r[0]}\t{r[1]}\t{r[2] * 1e6:.3f}\t{r[3] * 1e6:.3f}\t{r[5]:.4f}\t{r[6] or '-'}\n")
    if args.group_registers:
        groups = collections.defaultdict(list)
        for r in reg_rows:
            base = re.sub(r"\[\d+\]", "", r[0].split("$")[0])
            groups[(base, r[6] or "-")].append(r)
        with open(args.group_registers, "w") as out:
            out.write("register\tgate\tbits\tmax_toggles_a_cycle\tmean_toggles_a_cycle\ttotal_uw\n")
            for (base, gate), rows in sorted(groups.items(), key=lambda kv: -sum(r[2] + r[3] for r in kv[1])):
                out.write(f"{base}\t{gate}\t{len(rows)}\t{max(r[5] for r in rows):.4f}\t"
                          f"{sum(r[5] for r in rows) / len(rows):.4f}\t{sum(r[2] + r[3] + r[4] for r in rows) * 1e6:.2f}\n")


if __name__ == "__main__":
    main()
