import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--die", nargs=2, type=float, required=True)
parser.add_argument("--abstract-cells", nargs="*", default=[])
parser.add_argument("--layer-names", help="KLayout layer properties (.lyp) that name the GDS layers")
args = parser.parse_args()

# LAYER NAMES
names = {}
if args.layer_names:
    for entry in ElementTree.parse(args.layer_names).iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).removesuffix(" drawing")
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name


def layer_name(info):
    number = f"{info.layer}/{info.datatype}"
    name = names.get((info.layer, info.datatype))
    return f"{name} ({number})" if name else number


layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
problems = []
if tops != [args.top]:
    problems.append(f"top cells {tops}, expected {args.top}")
top = layout.cell(args.top)

# Each cell must carry its layout, apart from the SRAMs, whose kit ships no GDS.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if name not in args.abstract_cells]
if unexpected:
    problems.append(f"cells without layout: {' '.join(unexpected)}")

# EXTENT AGAINST THE DIE
# The top cell's extent must equal the die exactly. Shapes past an edge would
# overlap a neighbour that abuts the block, so every layer is measured on its
# own and each overhang is named with its side.
sides = ("west", "south", "east", "north")


def overhangs(box, die):
    past = (die.left - box.left, die.bottom - box.bottom, box.right - die.right, box.top - die.top)
    return {side: distance for side, distance in zip(sides, past) if distance > 0}


def describe(past):
    return ", ".join(f"{distance * layout.dbu * 1000:g} nm past the {side} edge" for side, distance in past.items())


if top is not None:
    width, height = args.die
    die = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
    box = top.bbox()
    short = [side for side, distance in zip(sides, (box.left, box.bottom, die.right - box.right, die.top - box.top))
             if distance > 0]
    if short:
        problems.append(f"layout {top.dbbox()} does not reach the {' and '.join(short)} edge of the die "
                        f"{width} x {height} um")

    past = overhangs(box, die)
    if past:
        problems.append(f"top cell {args.top} extent {top.dbbox()} differs from the die (0,0;{width:g},{height:g}), "
                        f"{describe(past)}")
    layers = []
    for index in layout.layer_indexes():
        layer_box = top.bbox_per_layer(index)
        layer_past = {} if layer_box.empty() else overhangs(layer_box, die)
        if layer_past:
            layers.append((layer_name(layout.get_info(index)), layer_past))
    for name, layer_past in sorted(layers):
        problems.append(f"{name} reaches {describe(layer_past)}")
    print(f"views: {args.gds} top {args.top}, {layout.cells()} cells, "
          f"extent {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um, "
          f"{len(layers)} layers past the die")
print(f"views: cells without layout: {' '.join(empty) or 'none'}")

for problem in problems:
    print(f"views: FAIL {problem}")
sys.exit(1 if problems else 0)
