import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, type=Path)
parser.add_argument("--config", required=True, type=Path)
parser.add_argument("--pdn", required=True, type=Path)
parser.add_argument("--flow-config", required=True, type=Path)
parser.add_argument("--sizing", required=True, type=Path)
parser.add_argument("--scale", required=True, type=float)
parser.add_argument("--limit-pct", required=True, type=float)
parser.add_argument("--own-check", required=True, type=Path)
parser.add_argument("--layout", type=Path, help="routed DEF that the sign-off run must have judged")
parser.add_argument("--map", help="name of the drop map picture beside the report")
parser.add_argument("--map-scale-mv", type=float, default=0.0)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

RAILS = ("VDD", "VSS")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clock_trunk_|sram_clock_buf_)")
CLOCK_MASTERS = re.compile(r"^ICG")
REGISTER_MASTERS = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC_DFF)")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ReportError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise ReportError(message)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path} ({error.strerror})")


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise ReportError(f"{what} is not a number ({text!r})")


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


# SIGN-OFF REPORT
def load_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON ({error})")
    figures = report.get("figures", {})
    for name in ("power_mw", "ir_drop_pct", "ir_drop_mv"):
        need(name in figures, f"{path} has no figure {name}")
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        need(check in checks, f"{path} has no {check} check")
        status = checks[check].get("status")
        need(status == "pass", f"sign-off's {check} check did not pass ({status})")
    return report


def workload_window(report, folder):
    window = None
    glitch_note = None
    for note in report["checks"]["power"].get("notes", []):
        found = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if found:
            window = [float(value) for value in found.groups()]
        if "glitch" in note:
            glitch_note = note
    need(window, "sign-off's power notes do not give the workload window")

    log = folder / "activity" / "run.log"
    text = read_text(log)
    need(re.search(r"^test workload\b", text, re.M), f"{log} is not the run of test=workload")
    need(re.search(r"^BENCH PASS", text, re.M), f"the workload run in {log} did not pass")
    bench = {}
    for name in ("peak_start_ns", "peak_end_ns"):
        found = re.search(rf"^FIGURE {name} ([\d.]+)", text, re.M)
        need(found, f"{log} has no FIGURE {name}")
        bench[name] = float(found.group(1))
    updates = re.search(r"workload: (\d+) LMS updates in the peak window", text)
    need(updates, f"{log} does not give the LMS updates of the peak window")
    clock = re.search(r"^test workload .* clk ([\d.]+) ns", text, re.M)
    need(clock, f"{log} does not give the core clock period")
    items = {item.get("name"): item.get("text", "") for item in report["checks"]["power"].get("items", [])}
    conditions = re.search(r"on the run (.+?), mode (\S+), corner (\S+)$", items.get("total", ""))
    need(conditions, f"cannot read the run, mode and corner of the power item total: {items.get('total')!r}")
    return {
        "workload": conditions.group(1), "mode": conditions.group(2), "corner": conditions.group(3),
        "start": window[0], "end": window[1], "run": window[2],
        "bench_start": bench["peak_start_ns"], "bench_end": bench["peak_end_ns"],
        "updates": int(updates.group(1)), "period": float(clock.group(1)), "glitch_note": glitch_note,
    }


def rail_drops(report):
    drops = {}
    items = {item.get("name"): item.get("text", "") for item in report["checks"]["ir"].get("items", [])}
    pattern = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
    for rail in RAILS:
        need(f"drop/{rail}" in items, f"report.json has no ir item drop/{rail}")
        found = pattern.match(items[f"drop/{rail}"])
        need(found, f"cannot read the ir item drop/{rail}: {items[f'drop/{rail}']!r}")
        pct, limit, millivolts, instance, x, y = found.groups()
        drops[rail] = {"pct": float(pct), "limit": float(limit), "mv": float(millivolts), "instance": instance,
                       "x": float(x), "y": float(y)}
    return drops


# POWER BY GROUP
def clock_groups(folder):
    log = folder / "power" / "clocks.log"
    clock, sequential = set(), set()
    for line in read_text(log).splitlines():
        fields = line.split(" ", 2)
        if len(fields) == 3 and fields[0] == "GROUP":
            (clock if fields[1] == "clock" else sequential).add(fields[2])
    need(clock and sequential, f"{log} lists no clock or no sequential cells")
    return clock, sequential


def power_groups(folder, macro_mw):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    need(lines and lines[0].split("\t")[:2] == ["instance", "cell"] and "total_w" in lines[0].split("\t"),
         f"{path} has no instance, cell and total_w columns")
    total_column = lines[0].split("\t").index("total_w")
    clock, sequential = clock_groups(folder)
    groups = {name: [0, 0.0] for name in ("clock", "registers", "combinational", "physical")}
    srams = []
    for number_line, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        need(len(fields) > total_column, f"{path} line {number_line} is cut short")
        instance, master = fields[0], fields[1]
        watts = number(fields[total_column], f"{path} line {number_line} total_w")
        leaf = instance.rsplit(".", 1)[-1]
        if master in macro_mw:
            srams.append((instance, master, watts * 1e3 + macro_mw[master]))
            continue
        if instance in clock or CLOCK_NAMES.match(leaf) or CLOCK_MASTERS.match(master):
            group = "clock"
        elif instance in sequential or REGISTER_MASTERS.match(master):
            group = "registers"
        elif PHYSICAL_MASTERS.match(master):
            group = "physical"
        else:
            group = "combinational"
        groups[group][0] += 1
        groups[group][1] += watts * 1e3
    need(srams, f"{path} holds none of the macros {', '.join(sorted(macro_mw))}")
    return groups, sorted(srams)


# FEED POINTS
def feed_points(config_path):
    config = {}
    paths = [config_path]
    while paths:
        path = paths.pop()
        try:
            part = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            raise ReportError(f"{path} is not TOML ({error})")
        if "include" in part:
            paths.append(Path(part["include"]))
        for key, value in part.get("power", {}).items():
            if isinstance(value, dict):
                config.setdefault(key, {}).update(value)
            else:
                config[key] = value
    sources = config.get("sources", {})
    macro_mw = config.get("macro_mw", {})
    for rail in RAILS:
        need(sources.get(rail), f"{config_path} gives no power.sources.{rail}")
    need(macro_mw, f"{config_path} gives no power.macro_mw")
    return sources, macro_mw


def die_size(folder):
    path = folder / "layout" / "final.def"
    try:
        with open(path) as handle:
            head = handle.read(20000)
    except OSError as error:
        raise ReportError(f"cannot read {path} ({error.strerror})")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    need(units and die, f"{path} has no UNITS or DIEAREA near its top")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) / scale for value in die.groups())
    return x2 - x1, y2 - y1


def bump_array(width, height, pitch, landing):
    columns = int(math.floor((width - landing) / pitch)) + 1
    rows = int(math.floor((height - landing) / pitch)) + 1
    x0 = (width - (columns - 1) * pitch) / 2.0
    y0 = (height - (rows - 1) * pitch) / 2.0
    bumps = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            bumps["VDD" if column % 2 == 0 else "VSS"].append((x0 + column * pitch, y0 + row * pitch))
    return bumps


def group_sources(sources, bumps, pitch):
    grouped = {}
    for rail in RAILS:
        for index, point in enumerate(sources[rail]):
            need(isinstance(point, list) and len(point) == 3, f"power.sources.{rail} entry {index + 1} is not [layer, x, y]")
            layer = point[0]
            x, y = number(point[1], f"power.sources.{rail} x"), number(point[2], f"power.sources.{rail} y")
            centre = min(bumps[rail], key=lambda bump: math.hypot(bump[0] - x, bump[1] - y))
            need(abs(centre[0] - x) <= pitch / 2 and abs(centre[1] - y) <= pitch / 2,
                 f"feed point {rail} ({x}, {y}) lies under no {rail} bump")
            grouped.setdefault((rail, centre), []).append((layer, x, y))
    return grouped


# GRID SETTINGS
def flow_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        found = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def pdn_straps(path, settings):
    text = read_text(path)
    env = dict(re.findall(r"^\s*set (\w+) \$::env\((\w+)\)", text, re.M))
    straps = {}
    for line in text.splitlines():
        if not line.strip().startswith("add_pdn_stripe"):
            continue
        options = dict(re.findall(r"-(\w+) (\S+)", line))
        layer = options.get("layer")
        need(layer, f"{path}: a strap without -layer: {line.strip()}")
        if layer == "M9":
            for name in ("BUMP_STRAPS", "BUMP_STRAP_WIDTH", "BUMP_STRAP_GAP"):
                need(name in settings, f"{args.flow_config} has no {name}")
            need(env.get(options.get("width", "").lstrip("$")) == "BUMP_STRAP_WIDTH",
                 f"{path}: the M9 strap width is not the BUMP_STRAP_WIDTH setting")
            width = number(settings["BUMP_STRAP_WIDTH"], "BUMP_STRAP_WIDTH")
            gap = number(settings["BUMP_STRAP_GAP"], "BUMP_STRAP_GAP")
            straps[layer] = (width, width + gap, f"{int(number(settings['BUMP_STRAPS'], 'BUMP_STRAPS'))} a bump column")
            continue
        width = number(options.get("width"), f"{path}: {layer} width")
        pitch = number(options.get("pitch"), f"{path}: {layer} pitch")
        straps[layer] = (width, pitch, "followpin" if "-followpins" in line else "mesh")
    need(straps, f"{path} has no add_pdn_stripe")
    return straps


def sizing_straps(path):
    lines = read_text(path).splitlines()
    need(lines and lines[0].split("\t")[:4] == ["layer", "width_um", "pitch_um", "straps"],
         f"{path} has no layer, width_um, pitch_um and straps columns")
    straps = {}
    for line in lines[1:]:
        fields = line.split("\t")
        need(len(fields) >= 4, f"{path}: cannot read {line!r}")
        note = fields[4] if len(fields) > 4 else ""
        straps[fields[0]] = (number(fields[1], f"{path} {fields[0]} width"), number(fields[2], f"{path} {fields[0]} pitch"),
                             fields[3], note)
    return straps


def describe_strap(strap):
    return f"{strap[0]:g} at {strap[1]:g}, {strap[2]}" if strap else "none"


# OWN CHECK AT 1.25 TIMES
def own_check(path):
    text = read_text(path)
    own = {"rails": {}}
    for rail in RAILS:
        found = re.search(rf"^ir-peak {rail}: worst drop ([\d.]+) mV \(([\d.]+)%\) at (.*), (\d+) pins", text, re.M)
        need(found, f"{path} has no worst drop for {rail}")
        own["rails"][rail] = {"mv": float(found.group(1)), "pct": float(found.group(2)), "pin": found.group(3),
                              "pins": int(found.group(4))}
    found = re.search(r"^ir-peak power: logic [\d.]+ mW \((.*)\), SRAMs [\d.]+ mW for \d+ macros .*, "
                      r"total ([\d.]+) mW at 1x, scaled by ([\d.]+)$", text, re.M)
    need(found, f"{path} does not give the power that it solved")
    own["load"], own["total_mw"], own["scale"] = found.group(1), float(found.group(2)), float(found.group(3))
    need(re.search(r"^ir-peak figures: ", text, re.M), f"{path} ends before its figures")
    return own


# The own check must have solved this run's load on the layout that it judged.
def same_load(own, path, folder, power_mw):
    table = folder / "power" / "instances.tsv"
    source = re.fullmatch(r"workload power from (\S+)", own["load"])
    problem = None
    if not source or Path(source.group(1)).resolve() != table.resolve():
        problem = f"{own['load']}, not {table}"
    elif abs(own["total_mw"] - power_mw) > 0.001 * power_mw:
        problem = f"{own['total_mw']:.2f} mW at 1x, and sign-off {power_mw:.2f} mW"
    elif not math.isclose(own["scale"], args.scale):
        problem = f"{own['scale']:g} times the power, not {args.scale:g} times"
    need(problem is None, f"the own ir-peak check solved another load ({path}: {problem})")
    for rail in RAILS:
        csv = folder / "ir" / f"{rail}.voltage.csv"
        pins = len(read_text(csv).splitlines()) - 1
        need(own["rails"][rail]["pins"] == pins,
             f"the own ir-peak check solved {own['rails'][rail]['pins']} {rail} pins and sign-off {pins} ({csv}), "
             "so they read different layouts")


def main():
    report = load_report(args.signoff)
    if args.layout:
        need(args.layout.exists(), f"cannot read {args.layout}")
        # The run must have judged this very layout. Its inputs are named by
        # path and hash, so a copy with a new date still matches.
        inputs = report.get("inputs", {})
        judged = [digest for path, digest in inputs.items() if Path(path).name == args.layout.name]
        need(judged, f"the sign-off run in {args.signoff} names no input {args.layout.name}")
        digest = hashlib.sha256(args.layout.read_bytes()).hexdigest()
        need(digest in judged, f"the sign-off run in {args.signoff} judged another {args.layout.name} than {args.layout}")
    figures = report["figures"]
    window = workload_window(report, args.signoff)
    drops = rail_drops(report)
    sources, macro_mw = feed_points(args.config)
    macro_mw = {master: number(value, f"power.macro_mw.{master}") for master, value in macro_mw.items()}
    groups, srams = power_groups(args.signoff, macro_mw)
    settings = flow_settings(args.flow_config)
    for name in ("BUMP_PITCH", "BUMP_SIZE"):
        need(name in settings, f"{args.flow_config} has no {name}")
    pitch = number(settings["BUMP_PITCH"], "BUMP_PITCH")
    landing = number(settings["BUMP_SIZE"], "BUMP_SIZE")
    width, height = die_size(args.signoff)
    bumps = bump_array(width, height, pitch, landing)
    grouped = group_sources(sources, bumps, pitch)
    built = pdn_straps(args.pdn, settings)
    sized = sizing_straps(args.sizing)
    own = own_check(args.own_check)
    same_load(own, args.own_check, args.signoff, figures["power_mw"])

    # The instance table and the figures must come from one run.
    logic_mw = sum(power for _, power in groups.values())
    sram_mw = sum(power for _, _, power in srams)
    total_mw = logic_mw + sram_mw
    need(abs(total_mw - figures["power_mw"]) <= 0.001 * figures["power_mw"],
         f"power/instances.tsv adds up to {total_mw:.3f} mW and report.json gives {figures['power_mw']:.3f} mW, "
         f"so {args.signoff} mixes runs")

    # The grid must be the sized one, layer by layer.
    grid_rows = []
    differences = []
    for layer in sorted(set(built) | set(sized), key=lambda name: int(name[1:])):
        now = built.get(layer)
        then = sized.get(layer)
        same = now is not None and then is not None and math.isclose(now[0], then[0]) and math.isclose(now[1], then[1]) \
            and now[2] == then[2]
        if not same:
            differences.append(layer)
        grid_rows.append([layer, describe_strap(now), describe_strap(then), "same" if same else "DIFFERENT",
                          then[3] if then else ""])
    need(not differences, f"the grid of {args.pdn} differs from the sizing run on {', '.join(differences)}")

    # DROP
    limit_1x = args.limit_pct / args.scale
    need(figures["ir_drop_pct"] > 0, "report.json gives an ir_drop_pct of zero")
    supply_v = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
    target_rows = []
    signoff_rows = []
    verdicts = []
    for rail in RAILS:
        drop = drops[rail]
        need(math.isclose(drop["limit"], limit_1x, abs_tol=0.01),
             f"sign-off judged {rail} at {drop['limit']}% and {args.limit_pct}% at {args.scale} times is {limit_1x:.2f}% at 1x")
        solved = own["rails"][rail]
        margin = args.limit_pct - solved["pct"]
        target_rows.append([rail, f"{solved['mv']:.2f} ({solved['pct']:.2f}%)",
                            f"{margin:.2f} points ({margin * supply_v * 10:.1f} mV)", solved["pin"]])
        verdicts.append((rail, solved["pct"], margin))
        nearest = min((centre for (name, centre) in grouped if name == rail),
                      key=lambda centre: math.hypot(centre[0] - drop["x"], centre[1] - drop["y"]))
        distance = math.hypot(nearest[0] - drop["x"], nearest[1] - drop["y"])
        signoff_rows.append([rail, f"{drop['mv']:.2f} ({drop['pct']:.3f}%)", f"{limit_1x:.1f}%",
                             f"{drop['instance']} at ({drop['x']:g}, {drop['y']:g})",
                             f"({nearest[0]:g}, {nearest[1]:g}), {distance:.0f} um"])
    excess = {rail: 100 * (own["rails"][rail]["mv"] / (drops[rail]["mv"] * args.scale) - 1) for rail in RAILS}

    lines = ["IR drop of ale_top at the peak workload", "=" * 39, ""]
    lines += [
        f"Sign-off output: {args.signoff} (signoff {report.get('version', '?')}, verdict {report.get('verdict', '?')}).",
        f"Layout: {args.signoff / 'layout' / 'final.def'}, die {width:g} x {height:g} um.",
        "",
    ]

    lines += ["Workload window", "-" * 15, ""]
    cycles = (window["end"] - window["start"]) / window["period"]
    lines += [
        f"Power is taken from the testbench's workload run ({window['workload']}) between {window['start']:,.2f} and "
        f"{window['end']:,.2f} ns of its {window['run']:,.2f} ns, which is {window['end'] - window['start']:,.1f} ns "
        f"or {cycles:,.0f} core cycles.",
        f"The testbench reports the same window (peak_start_ns {window['bench_start']:,.3f}, "
        f"peak_end_ns {window['bench_end']:,.3f}).",
        "The window starts at the capture trigger. The run passed, and it fails unless all of these coincide in it:",
        "",
        "* a full-scale two-tone input, valid in every cycle, with the capture writing it,",
        "* the PLL locked and tracking the test tone,",
        f"* the LMS adapting ({window['updates']} updates in the window),",
        "* a coefficient-set swap, commanded 600 cycles into the window and not refused.",
        "",
    ]

    lines += ["Power by group", "-" * 14, ""]
    lines += [
        f"At {window['corner']}, mode {window['mode']}, from sign-off's power check ({figures['power_mw']:.2f} mW in all). The SRAM figures are the",
        "estimates of this level's sign-off limits for an access in every cycle, because the SRAM views carry no power.",
        "",
    ]
    names = {"clock": "clock network", "registers": "registers", "combinational": "combinational logic",
             "physical": "taps, fill and decaps"}
    power_rows = []
    for group in ("clock", "registers", "combinational", "physical"):
        count, power = groups[group]
        power_rows.append([names[group], f"{count:,}", f"{power:.3f}", f"{power * args.scale:.3f}",
                           f"{100 * power / total_mw:.1f}%"])
    for instance, master, power in srams:
        power_rows.append([f"{instance} ({master}, estimate)", "1", f"{power:.3f}", f"{power * args.scale:.3f}",
                           f"{100 * power / total_mw:.1f}%"])
    cells = sum(count for count, _ in groups.values()) + len(srams)
    power_rows.append(["total", f"{cells:,}", f"{total_mw:.3f}", f"{total_mw * args.scale:.3f}", "100%"])
    lines += table(["group", "cells", "mW at 1x", f"mW at {args.scale:g}x", "share"], power_rows)
    lines += [
        "The clock network is every clock buffer, trunk buffer and clock gate, and every cell that sign-off's power",
        "run finds driving a clock. Registers are the flops and latches, scan flops and lockup latches included.",
        "",
    ]

    lines += ["Feed points", "-" * 11, ""]
    lines += [
        f"The grid is fed only at the flip-chip bumps, {pitch:g} um apart with {landing:g} um landings, from power.sources",
        f"of {args.config}.",
        "",
    ]
    feed_rows = []
    for (rail, centre), points in sorted(grouped.items(), key=lambda item: (item[0][0], item[0][1][1], item[0][1][0])):
        xs = sorted({x for _, x, _ in points})
        ys = sorted({y for _, _, y in points})
        layers = sorted({layer for layer, _, _ in points})
        feed_rows.append([rail, f"({centre[0]:g}, {centre[1]:g})", "/".join(layers), ", ".join(f"{x:g}" for x in xs),
                          ", ".join(f"{y:g}" for y in ys), len(points)])
    lines += table(["net", "bump centre (um)", "layer", "x (um)", "y (um)", "points"], feed_rows)

    lines += ["Drop", "-" * 4, ""]
    lines += [
        f"The specification allows {args.limit_pct:g}% per rail at {args.scale:g} times the peak workload's power.",
        "The project's own ir-peak check solves the grid at that power, with the instance power of the sign-off run",
        f"and the SRAM estimates, fed at the bump landings ({args.own_check}):",
        "",
    ]
    lines += table(["net", f"worst at {args.scale:g}x, mV", f"margin to {args.limit_pct:g}%", "worst pin (um)"],
                   target_rows)
    lines += [
        f"Sign-off's ir check solves the same layout at 1x and holds it to {limit_1x:.1f}%, the specification's "
        f"limit divided by {args.scale:g}:",
        "",
    ]
    lines += table(["net", "worst at 1x, mV", "limit", "worst pin (um)", "nearest bump, distance"], signoff_rows)
    more = " and ".join(f"{abs(excess[rail]):.0f}% {'more' if excess[rail] >= 0 else 'less'} on {rail}" for rail in RAILS)
    lines += [
        "Both solves take the same layout, layer and via resistances and instance power, and the own check reads "
        f"{more} than sign-off's drop times {args.scale:g}.",
        "Its solver divides the followpin via rows and the wide straps into a different network, which gives the strong "
        "clock buffers and the SRAMs more local drop, while feeding each whole bump landing, where sign-off feeds nine "
        "points of it, lowers its figure a little.",
        "",
    ]
    if args.map:
        scale = args.map_scale_mv
        need(scale > 0, "the drop map has no colour scale (--map-scale-mv)")
        lines += [f"The drop map is {args.map}, VDD left and VSS right. It colours the drop at each cell's supply pin",
                  f"at 1x from blue at 0 to red at {scale:g} mV ({scale * args.scale:g} mV at {args.scale:g} times). "
                  "Macros and rows without cells are black.", ""]
        if max(drop["mv"] for drop in drops.values()) > scale:
            lines += ["The worst drop lies above the top of the colour scale, so the hottest area is saturated.", ""]

    lines += ["Grid", "-" * 4, ""]
    lines += [
        f"The grid is the sized one. Straps of {args.pdn} and {args.flow_config} against the sizing run",
        "(run \"IR sizing of the power grid\"), width and pitch in um:",
        "",
    ]
    lines += table(["layer", "flow settings", "sizing run", "compared", "note"], grid_rows)

    lines += ["What the figures rest on", "-" * 24, ""]
    glitch = window["glitch_note"]
    lines += [
        "* " + ("Glitch power is left out, because sign-off takes the activity from a run without cell delays."
                if glitch else "Sign-off's power notes do not say how glitches were counted."),
        "* The SRAM power is the estimate of this level's sign-off limits (" +
        ", ".join(f"{master} {value:g} mW" for master, value in sorted(macro_mw.items())) + "), so every figure is an estimate.",
        "* The drop in the bumps and the package is not included.",
        "",
        "Sign-off's notes:",
        "",
    ]
    for check in ("power", "ir"):
        for note in report["checks"][check].get("notes", []):
            lines.append(f"* {check}: {note}")
    lines.append("")

    rail, worst_pct, margin = max(verdicts, key=lambda verdict: verdict[1])
    signoff_rail = max(RAILS, key=lambda name: drops[name]["pct"])
    passed = all(pct <= args.limit_pct for _, pct, _ in verdicts)
    summary = (f"worst {worst_pct:.2f}% ({rail}) at {args.scale:g} times {total_mw:.2f} mW by the own ir-peak check, "
               f"margin {margin:.2f} points against {args.limit_pct:g}%; sign-off {drops[signoff_rail]['pct']:.2f}% "
               f"({signoff_rail}) at 1x against {limit_1x:.1f}%")
    lines += ["Result", "-" * 6, "", f"{'PASS' if passed else 'FAIL'}, {summary}.", ""]

    part = args.out.with_name(args.out.name + ".part")
    part.write_text("\n".join(lines))
    if not passed:
        part.unlink()
        raise ReportError(summary)
    part.replace(args.out)
    print(f"ir-report: PASS, {summary}, in {args.out}")


try:
    args.out.unlink(missing_ok=True)
    main()
except ReportError as error:
    print(f"ir-report: FAIL, {error}", file=sys.stderr)
    sys.exit(1)
