import argparse
import glob
import os
import re
import sys

EDGES = ("west", "south", "east", "north")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def near(box, die, clearance):
    x1, y1, x2, y2 = box
    dx1, dy1, dx2, dy2 = die
    gaps = (x1 - dx1, y1 - dy1, dx2 - x2, dy2 - y2)
    return [(edge, gap) for edge, gap in zip(EDGES, gaps) if gap < clearance - 1e-6]


def points(text, units):
    """Route points of a net's wiring, with '*' repeating the previous value."""
    found = []
    last = (0.0, 0.0)
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        x = last[0] if match.group(1) == "*" else int(match.group(1)) / units
        y = last[1] if match.group(2) == "*" else int(match.group(2)) / units
        last = (x, y)
        found.append(last)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cell-clearance", type=float, required=True, help="um, for cell and macro outlines")
    parser.add_argument("--clearance", type=float, required=True, help="um, for wires on the other layers")
    parser.add_argument("--wide-clearance", type=float, required=True, help="um, for the wide-metal layers")
    parser.add_argument("--wide-layers", nargs="+", required=True)
    args = parser.parse_args()

    lef_files = [f for pattern in args.lefs for f in glob.glob(pattern)]
    missing = [f for f in args.lefs if not glob.glob(f)]
    if missing or not os.path.exists(args.def_file):
        print(f"views: FAIL edges, cannot run: missing {' '.join(missing + [args.def_file])}")
        return 1
    sizes = read_sizes(lef_files)
    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    faults = []

    # CELLS AND MACROS
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = 0
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            faults.append(f"no LEF gives the size of {master}")
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        cells += 1
        for edge, gap in near((x, y, x + width, y + height), die, args.cell_clearance):
            faults.append(f"cell {name} ({master}) is {gap:.3f} um from the {edge} edge")

    # SUPPLY WIRES
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    supply_shapes = 0
    for net in section.split(";"):
        name = re.search(r"-\s+(\S+)", net)
        if not name:
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)([^N]*?)(?=\bNEW\b|$)", net, re.S):
            layer, width = wire.group(1), int(wire.group(2)) / units
            pts = points(wire.group(3), units)
            if not pts:
                continue
            # Special wires end flush with their end points, so the width
            # widens a segment only across its direction. A via stands alone.
            xs = [p[0] for p in pts]
            ys = [p[1] for p in pts]
            half = width / 2
            if len(pts) == 1:
                box = (xs[0], ys[0], xs[0], ys[0])
            elif min(xs) == max(xs):
                box = (xs[0] - half, min(ys), xs[0] + half, max(ys))
            else:
                box = (min(xs), ys[0] - half, max(xs), ys[0] + half)
            supply_shapes += 1
            clearance = args.wide_clearance if layer in args.wide_layers else args.clearance
            for edge, gap in near(box, die, clearance):
                faults.append(f"{name.group(1)} {layer} shape at ({box[0]:.3f}, {box[1]:.3f}) ({box[2]:.3f}, {box[3]:.3f}) "
                              f"is {gap:.3f} um from the {edge} edge")

    # PINS
    pin_edges = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+\S+\s+\+\s+NET\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match and place:
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            for edge, _ in near((x, y, x, y), die, 0.5):
                pin_edges.setdefault(match.group(1), set()).add(edge)

    # SIGNAL WIRES
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    # Route points are wire centres, so they keep half a wire width more.
    signal_clearance = args.clearance + 0.012
    signal_points = 0
    for net in re.split(r";\s*\n", section):
        name = re.search(r"-\s+(\S+)", net)
        routed = net.find("ROUTED")
        if not name or routed < 0:
            continue
        allowed = pin_edges.get(name.group(1), set())
        for x, y in points(net[routed:], units):
            signal_points += 1
            for edge, gap in near((x, y, x, y), die, signal_clearance):
                if edge not in allowed:
                    faults.append(f"net {name.group(1)} comes {gap:.3f} um to the {edge} edge, where it has no pin")

    for fault in faults[:int(os.environ.get("EDGE_FAULTS_SHOWN", "20"))]:
        print(f"views: FAIL edges: {fault}")
    if len(faults) > 20:
        print(f"views: FAIL edges: and {len(faults) - 20} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"views: edges {verdict}, {cells} cells, {supply_shapes} supply shapes and {signal_points} signal route points "
          f"held off the die edge by {args.cell_clearance} um (cells), {args.clearance} um (wires) and "
          f"{args.wide_clearance} um ({' '.join(args.wide_layers)}), "
          f"signal wires closer only where their net has a pin")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
