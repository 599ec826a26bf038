import sys

import klayout.db as db

path, top_name = sys.argv[1], sys.argv[2]
width, height = float(sys.argv[3]), float(sys.argv[4])

# The die on M1, and one M5 strap end 23 nm past the north edge, as the grid's
# via enclosures reached in the layout with the core on the die edge.
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell(top_name)
top.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, width, height))
top.shapes(layout.layer(50, 0)).insert(db.DBox(100.0, height - 1.0, 100.12, height + 0.023))
layout.write(path)
