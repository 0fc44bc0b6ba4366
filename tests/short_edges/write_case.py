# writes a layout with a short edge facing a long one on M1, M2 and M3, the
# gap given in nm, as the test input of checks/short_edges.sh
import sys

import klayout.db as db

gap = int(sys.argv[1])
path = sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("short_edge_case")
for index, (layer, datatype) in enumerate([(19, 0), (20, 0), (30, 0)]):
    shapes = top.shapes(layout.layer(layer, datatype))
    x = index * 1000
    shapes.insert(db.Box(x, 0, x + 400, 18))
    shapes.insert(db.Box(x + 100, 18 + gap, x + 118, 48 + gap))
layout.write(path)
