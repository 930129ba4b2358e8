# Writes the small GDS of the GDS wire patch self-test: one top cell with an M2 wire from
# x = 0 to 1 um, 18 nm wide, and a via cell on its west end whose M2 pad reaches 14 nm past it.
# Run with the KLayout Python module: make_gds.py OUT.gds
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("T")
via = layout.create_cell("V")
m2 = layout.layer(20, 0)
um = 4000
top.shapes(m2).insert(kdb.Box(0, 0, um, 72))
via.shapes(m2).insert(kdb.Box(-56, -20, 56, 92))
top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(0, 0)))
layout.write(sys.argv[1])
