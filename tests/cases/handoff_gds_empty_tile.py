# Cluster GDS whose tile cell is placed eight times but holds no geometry, as a merge that missed the tile's GDS
# leaves it. The GDS check must fail on the empty tile cell.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tca_cluster")
tile = layout.create_cell("tca_tile")
boundary = layout.layer(235, 5)
top.shapes(boundary).insert(db.Box(0, 0, 428800, 279400))
for index in range(8):
    column, row = index % 4, index // 4
    top.insert(db.CellInstArray(tile.cell_index(), db.Trans(column * 105000, row * 150000)))
layout.write(sys.argv[1])
