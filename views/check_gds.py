import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--die", nargs=2, type=float, required=True)
parser.add_argument("--abstract-cells", nargs="*", default=[])
args = parser.parse_args()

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

if top is not None:
    box = top.dbbox()
    width, height = args.die
    if box.left > 0 or box.bottom > 0 or box.right < width or box.top < height:
        problems.append(f"layout {box} does not cover the die {width} x {height}")
    overhang = max(-box.left, -box.bottom, box.right - width, box.top - height, 0.0)
    print(f"views: {args.gds} top {args.top}, {layout.cells()} cells, "
          f"extent {box.width():.3f} x {box.height():.3f} um, {overhang * 1000:.0f} nm past the die")
print(f"views: cells without layout: {' '.join(empty) or 'none'}")

for problem in problems:
    print(f"views: FAIL {problem}")
sys.exit(1 if problems else 0)
