#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

EPS = 0.002


# INPUTS
def read_make_vars(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*\??=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"size": (0.0, 0.0), "class": ""}
                elif name and words[:1] == ["SIZE"]:
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["CLASS"]:
                    sizes[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": []}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())

    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        count, step = int(match.group(6)), int(match.group(8)) / units
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        component = {"master": match.group(2), "status": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / units,
                             y=int(place.group(3)) / units, orient=place.group(4))
        design["components"][match.group(1).replace("\\", "")] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][match.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if box:
                    design["blockages"].append((tuple(int(v) / units for v in box.groups()), "SOFT" in entry))
    return design


def read_chains(path):
    chains = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            words = line.split()
            if len(words) == 5:
                chains.setdefault(int(words[0]), []).append((words[2], words[3].replace("\\", ""), words[4]))
    return chains


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0
        self.rules = {}

    def check(self, ok, rule, detail):
        entry = self.rules.setdefault(rule, {"passed": 0, "failed": [], "detail": detail})
        if ok:
            entry["passed"] += 1
            entry["detail"] = detail
        else:
            entry["failed"].append(detail)
            self.failures += 1

    def print(self):
        for rule, entry in self.rules.items():
            if entry["failed"]:
                for detail in entry["failed"]:
                    print(f"FAIL  {rule}: {detail}")
            else:
                count = f" ({entry['passed']} items)" if entry["passed"] > 1 else ""
                print(f"pass  {rule}{count}: {entry['detail']}")


def box_of(component, sizes):
    width, height = sizes[component["master"]]["size"]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def figures(text):
    return tuple(float(v) for v in text.split())


def check_outline(report, design, settings, outline, cell_area, tap_area, macro_area, frozen=None):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    report.check(abs(width - 2 * height) <= 0.54 + EPS, "outline", f"{width:.3f} x {height:.3f} um is 2:1")
    on_grid = abs(round(height / 0.27) * 0.27 - height) < EPS and abs(round(width / 0.054) * 0.054 - width) < EPS
    report.check(on_grid, "outline grid", "height on the 0.27 um rows and width on the 0.054 um sites")
    utilization = (cell_area + tap_area + macro_area) / (width * height)
    target = float(settings["TARGET_UTILIZATION"])
    if frozen is None:
        planned = float(outline.get("OUTLINE_UTILIZATION", target))
        report.check(planned <= target + EPS, "utilization at the outline",
                     f"{100 * planned:.1f}% planned against the target of {100 * target:.0f}%")
    else:
        # The die and core are taken as fixed figures, not sized from the
        # netlist, so the utilization is what the netlist gives on them.
        die, core = figures(frozen["DIE_AREA"]), figures(frozen["CORE_AREA"])
        rows = core_of(design)
        same_die = all(abs(a - b) < EPS for a, b in zip(design["die"], die))
        same_core = all(abs(a - b) < EPS for a, b in zip(rows, core))
        report.check(same_die and same_core, "frozen outline",
                     f"die {' '.join(f'{v:.3f}' for v in design['die'])} and rows {' '.join(f'{v:.3f}' for v in rows)}, "
                     f"frozen {' '.join(f'{v:.3f}' for v in die)} and {' '.join(f'{v:.3f}' for v in core)}")
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        print(f"info  utilization on the frozen outline: {100 * utilization:.2f}% of the die, "
              f"{100 * (cell_area + tap_area + macro_area) / core_area:.2f}% of the core")
    report.check(utilization <= target + 0.08, "utilization placed",
                 f"{100 * utilization:.1f}% (cells {cell_area:.0f}, taps {tap_area:.0f}, macros {macro_area:.0f} um2)")

    # The core keeps the same inset from every die edge, in whole rows and sites.
    inset = float(settings["CORE_INSET"])
    cx1, cy1, cx2, cy2 = core_of(design)
    margins = (cx1 - x1, cy1 - y1, x2 - cx2, y2 - cy2)
    whole = abs(round(inset / 0.27) * 0.27 - inset) < EPS and abs(round(inset / 0.054) * 0.054 - inset) < EPS
    report.check(whole and all(abs(m - inset) < EPS for m in margins), "core inset",
                 "rows stand " + ", ".join(f"{m:.3f}" for m in margins) + f" um inside the die (west, south, east, north), {inset} wanted")


def core_of(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def check_macros(report, design, settings, outline, sizes):
    die = design["die"]
    x1, y1, x2, y2 = core_of(design)
    channel = float(settings["CHANNEL"])
    capture, coef = [], []
    for name, component in design["components"].items():
        master = component["master"]
        if sizes.get(master, {}).get("class") != "BLOCK":
            continue
        report.check(component["orient"] in ("N", "FN"), "macro orientation", f"{name} is {component['orient']}")
        report.check(component["status"] in ("FIXED", "FIRM", "PLACED"), "macro placed", name)
        grid_ok = all(abs(round(v * 1000) - v * 1000) < 1e-6 for v in (component["x"], component["y"]))
        report.check(grid_ok, "macro grid", f"{name} at ({component['x']}, {component['y']})")
        (capture if master == "fakeram_256x64" else coef).append((name, component, box_of(component, sizes)))
        box = box_of(component, sizes)
        clearance = min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
        report.check(clearance >= float(settings["CORE_INSET"]) - EPS, "macro keep-out",
                     f"{name} stands {clearance:.3f} um from the die edge")

    report.check(len(capture) == 8 and len(coef) == 2, "macro count", f"{len(capture)} capture, {len(coef)} coefficient")
    if len(capture) != 8 or len(coef) != 2:
        return None

    # Pins sit on the west edge of the master, so R0 (N) faces west and MY (FN) east.
    bank_y = min(m[2][1] for m in capture)
    lower = [m for m in capture if abs(m[2][1] - bank_y) < EPS]
    upper = [m for m in capture if m not in lower]
    if lower and upper:
        row_gap = min(m[2][1] for m in upper) - max(m[2][3] for m in lower)
        report.check(0.0 < row_gap <= 0.5, "capture row gap", f"{row_gap:.3f} um between the bank rows")
    for bank_row, members in enumerate((lower, upper)):
        row = sorted(members, key=lambda m: m[2][0])
        orients = [m[1]["orient"] for m in row]
        report.check(orients == ["FN", "N", "FN", "N"], "capture facing pairs", f"row {bank_row}: {' '.join(orients)}")
        gaps = [round(row[i + 1][2][0] - row[i][2][2], 3) for i in range(len(row) - 1)]
        report.check(len(gaps) == 3 and abs(gaps[0] - channel) < EPS and abs(gaps[1]) < EPS and abs(gaps[2] - channel) < EPS,
                     "capture channels", f"row {bank_row} gaps {gaps} um")
    report.check(0.0 <= bank_y - y1 < 0.048 + EPS, "capture flush south",
                 f"bank starts {bank_y - y1:.3f} um above the core's south edge")

    coef.sort(key=lambda m: m[2][0])
    report.check([m[1]["orient"] for m in coef] == ["FN", "N"], "coefficient facing pair",
                 " ".join(m[1]["orient"] for m in coef))
    report.check(abs(coef[1][2][0] - coef[0][2][2] - channel) < EPS, "coefficient channel",
                 f"{coef[1][2][0] - coef[0][2][2]:.3f} um")
    report.check(abs(coef[1][2][2] - x2) < EPS and all(y2 - m[2][3] < 0.048 + EPS for m in coef),
                 "coefficient flush north-east", f"east edge {coef[1][2][2]:.3f}, top {coef[0][2][3]:.3f}")

    bank_east = max(m[2][2] for m in capture)
    pair_west = coef[0][2][0]
    corridor = pair_west - bank_east
    report.check(corridor >= float(settings["MIN_CORRIDOR"]) - EPS, "corridor width", f"{corridor:.3f} um")
    channels = []
    for bank_row in (0,):
        row = sorted((m for m in capture if abs(m[2][1] - bank_y) < EPS), key=lambda m: m[2][0])
        channels += [(row[0][2][2], row[1][2][0], y1, max(m[2][3] for m in capture)),
                     (row[2][2][2], row[3][2][0], y1, max(m[2][3] for m in capture))]
    channels.append((coef[0][2][2], coef[1][2][0], coef[0][2][1], coef[0][2][3]))
    return {"capture": capture, "coef": coef, "bank_east": bank_east, "pair_west": pair_west, "channels": channels}


def check_rows_and_taps(report, design, settings, floorplan, sizes):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    macros = [m[2] for m in floorplan["capture"] + floorplan["coef"]]
    taps = {}
    for component in design["components"].values():
        if sizes.get(component["master"], {}).get("class") == "CORE WELLTAP" and component["status"]:
            taps.setdefault(round(component["y"], 3), []).append(component["x"])

    # Keep-outs and channel rows
    intruding = 0
    for x1, y, x2 in design["rows"]:
        for mx1, my1, mx2, my2 in macros:
            if my1 - EPS < y < my2 - EPS and x1 < mx2 + halo_x - EPS and x2 > mx1 - halo_x + EPS:
                intruding += 1
    report.check(intruding == 0, "row keep-out", f"{intruding} rows within {halo_x} um of a macro")

    for index, (cx1, cx2, cy1, cy2) in enumerate(floorplan["channels"]):
        rows = [r for r in design["rows"] if r[0] >= cx1 - EPS and r[2] <= cx2 + EPS and cy1 - EPS <= r[1] < cy2 - EPS]
        reach = max([r[0] - cx1 for r in rows] + [cx2 - r[2] for r in rows] + [0.0])
        bare = [r for r in rows if not any(r[0] - EPS <= x < r[2] for x in taps.get(round(r[1], 3), []))]
        report.check(len(rows) > 0 and reach <= 0.5 + EPS, "channel rows",
                     f"channel {index}: {len(rows)} rows, ends within {reach:.3f} um of the macros")
        report.check(len(rows) > 0 and not bare, "channel taps", f"channel {index}: {len(rows) - len(bare)} of {len(rows)} rows hold taps")

    # Every site within 30 um of a tap in its own row
    worst = 0.0
    for x1, y, x2 in design["rows"]:
        xs = sorted(x for x in taps.get(round(y, 3), []) if x1 - EPS <= x < x2)
        if not xs:
            worst = max(worst, x2 - x1)
            continue
        gaps = [xs[0] - x1, x2 - xs[-1]] + [(b - a) / 2 for a, b in zip(xs, xs[1:])]
        worst = max(worst, max(gaps))
    report.check(worst <= 30.0, "tap distance", f"worst site is {worst:.2f} um from a tap in its row")

    # Corridor rows from south to north
    core_height = core_of(design)[3] - core_of(design)[1]
    corridor_rows = [r for r in design["rows"] if r[0] <= floorplan["bank_east"] + 0.5 and r[2] >= floorplan["pair_west"] - 0.5]
    covered = sum(0.27 for _ in corridor_rows)
    report.check(covered >= core_height - 2 * float(settings["MACRO_ROWS_HALO_Y"]) - 0.27, "corridor rows",
                 f"{len(corridor_rows)} rows span the corridor, {covered:.2f} of {core_height:.2f} um")

    soft = [b for b, is_soft in design["blockages"] if is_soft]
    for index, (cx1, cx2, cy1, cy2) in enumerate(floorplan["channels"]):
        mouth = any(b[0] >= cx1 - EPS and b[2] <= cx2 + EPS and (abs(b[1] - cy2) < EPS or abs(b[3] - cy1) < EPS) for b in soft)
        report.check(mouth, "channel mouth blockage", f"channel {index}")


def check_pins(report, design, settings, floorplan):
    x1, y1, x2, y2 = design["die"]
    sides = [("smp_", "west"), ("clk", "west"), ("rst_n", "west"), ("cor_", "east"), ("apb_", "north"),
             ("pclk", "north"), ("presetn", "north"), ("scan_", "south"), ("test_mode", "south")]
    layers = metal_range(settings)
    wrong = []
    off_layer = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = {abs(pin["x"] - x1) < 0.5: "west", abs(pin["x"] - x2) < 0.5: "east",
                abs(pin["y"] - y2) < 0.5: "north", abs(pin["y"] - y1) < 0.5: "south"}.get(True)
        wanted = next((s for prefix, s in sides if name == prefix or (prefix.endswith("_") and name.startswith(prefix))), None)
        if wanted and side != wanted:
            wrong.append(f"{name} on {side}, wants {wanted}")
        if wanted == "south" and not floorplan["bank_east"] - EPS <= pin["x"] <= x2 - 27.0 + EPS:
            wrong.append(f"{name} at x {pin['x']:.2f}, not under the corrector")
        if pin["layer"] not in layers:
            off_layer.append(f"{name} on {pin['layer']}")
    report.check(not wrong, "pin sides", "; ".join(wrong[:6]) or f"{len(design['pins'])} pins")
    report.check(not off_layer, "pin layers", "; ".join(off_layer[:6]) or f"all on {layers[0]} to {layers[-1]}")


def metal_range(settings):
    low = int(settings["MIN_ROUTING_LAYER"][1:])
    high = int(settings["MAX_ROUTING_LAYER"][1:])
    return [f"M{n}" for n in range(low, high + 1)]


def check_routing_settings(report, settings):
    report.check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 "routing layers", f"signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


def check_chains(report, design, settings, chains):
    count = int(settings["SCAN_CHAINS"])
    limit = int(settings["SCAN_MAX_CHAIN"])
    keep_out = [re.compile(re.escape(p).replace(r"\*", ".*") + "$") for p in settings["SCAN_KEEP_OUT"].split()]
    report.check(len(chains) == count, "chain count", f"{len(chains)} chains")
    lengths = {chain: sum(1 for kind, _, _ in items if kind == "flop") for chain, items in chains.items()}
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        report.check(longest <= limit, "chain length", f"longest {longest}, limit {limit}")
        report.check((longest - shortest) <= 0.05 * longest, "chain balance", f"{shortest} to {longest} flops")

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    in_chains = [name for items in chains.values() for kind, name, _ in items if kind == "flop"]
    report.check(set(in_chains) == scan_flops and len(in_chains) == len(scan_flops), "chain membership",
                 f"{len(in_chains)} chained, {len(scan_flops)} scan flops placed")
    kept = [n for n in in_chains if any(p.match(n) for p in keep_out)]
    report.check(not kept, "reset synchronizers out of chains", ", ".join(kept[:4]) or "none chained")
    plain = [n for n, c in design["components"].items() if c["master"].startswith("DFF") and not any(p.match(n) for p in keep_out)]
    report.check(not plain, "every flop swapped", ", ".join(plain[:4]) or "no plain flop left")

    for chain, items in sorted(chains.items()):
        flops = [item for item in items if item[0] == "flop"]
        ends_ok = flops[0][2] == "clk" and flops[-1][2] == "clk" and "stage1" not in flops[-1][1]
        missing = 0
        for previous, current in zip(items, items[1:]):
            if previous[0] == "flop" and current[0] == "flop" and previous[2] != current[2]:
                missing += 1
        report.check(ends_ok and missing == 0, "chain ends and lockups",
                     f"chain {chain}: {flops[0][1]} to {flops[-1][1]}, {missing} crossings without a lockup")


def check_pin_places(report, design, table):
    wanted = {}
    wanted_macros = {}
    units = None
    with open(table) as handle:
        for line in handle:
            if line.startswith("# units"):
                units = float(line.split()[2])
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "macro":
                wanted_macros[words[1]] = (words[2], int(words[3]), int(words[4]), words[5])
            else:
                wanted[words[0]] = (words[1], int(words[6]), int(words[7]))
    if units is None or not wanted or not wanted_macros:
        report.check(False, "pin places", f"{table} has no units, no pins or no macros")
        return
    placed = {name: c for name, c in design["components"].items() if c["master"].startswith("fakeram")}
    off = []
    for name in sorted(set(wanted_macros) | set(placed)):
        component = placed.get(name)
        if name not in wanted_macros or component is None or component["status"] is None:
            off.append(f"{name} {'not in the table' if name not in wanted_macros else 'missing or unplaced'}")
            continue
        master, x, y, orient = wanted_macros[name]
        if (component["master"], component["orient"]) != (master, orient) or \
                abs(component["x"] - x / units) > EPS / 2 or abs(component["y"] - y / units) > EPS / 2:
            off.append(f"{name} {component['master']} {component['orient']} at ({component['x']:.3f}, {component['y']:.3f}), "
                       f"table {master} {orient} at ({x / units:.3f}, {y / units:.3f})")
    report.check(not off, "macro places", "; ".join(off[:4]) or f"{len(wanted_macros)} macros where {os.path.basename(table)} has them")
    moved = []
    for name in sorted(set(wanted) | set(design["pins"])):
        pin = design["pins"].get(name)
        if name not in wanted or pin is None or pin["x"] is None:
            moved.append(f"{name} {'not in the table' if name not in wanted else 'missing or unplaced'}")
            continue
        layer, x, y = wanted[name]
        if pin["layer"] != layer or abs(pin["x"] - x / units) > EPS / 2 or abs(pin["y"] - y / units) > EPS / 2:
            moved.append(f"{name} on {pin['layer']} at ({pin['x']:.3f}, {pin['y']:.3f}), "
                         f"table {layer} at ({x / units:.3f}, {y / units:.3f})")
    report.check(not moved, "pin places", "; ".join(moved[:6]) or f"{len(wanted)} pins where {os.path.basename(table)} has them")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules of a placed design and the flow's settings")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--frozen-die", help="make include with the frozen DIE_AREA and CORE_AREA, in um")
    parser.add_argument("--pins", help="table of the pin and macro places that the placed design must keep")
    args = parser.parse_args()

    settings = read_make_vars(args.config)
    outline = read_make_vars(args.outline)
    sizes = read_lef_sizes(args.lef_dir)
    design = read_def(args.def_file)
    chains = read_chains(args.chains)
    report = Report()

    cell_area = tap_area = macro_area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = sizes.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif master["class"] == "CORE WELLTAP":
            tap_area += area
        else:
            cell_area += area
    report.check(not unknown, "masters", ", ".join(sorted(unknown)[:4]) or "every master has a LEF")

    frozen = read_make_vars(args.frozen_die) if args.frozen_die else None
    if frozen is not None and not ("DIE_AREA" in frozen and "CORE_AREA" in frozen):
        report.check(False, "frozen outline", f"{args.frozen_die} gives no DIE_AREA or CORE_AREA")
        frozen = {"DIE_AREA": "0 0 0 0", "CORE_AREA": "0 0 0 0"}
    check_outline(report, design, settings, outline, cell_area, tap_area, macro_area, frozen)
    floorplan = check_macros(report, design, settings, outline, sizes)
    if floorplan:
        check_rows_and_taps(report, design, settings, floorplan, sizes)
        check_pins(report, design, settings, floorplan)
    if args.pins:
        check_pin_places(report, design, args.pins)
    check_routing_settings(report, settings)
    check_chains(report, design, settings, chains)

    report.print()
    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
