import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)

# a TopMetal2 strap in the top cell and a shape inside every placed sg13g2_fill_1
top_metal2 = layout.layer(134, 0)
top = layout.top_cell()
top.shapes(top_metal2).insert(db.Box(0, 0, 4000, int(top.bbox().height())))
fill = layout.cell("sg13g2_fill_1")
if fill is None:
    sys.exit(f"{source} has no sg13g2_fill_1")
fill.shapes(top_metal2).insert(db.Box(0, 0, 480, 480))
layout.write(target)
