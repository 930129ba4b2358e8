# Writes every routed wire shape of a database as a rectangle, for scripts/gds_wire_patch.py.
# Run with: openroad -python -exit scripts/wire_shapes.py (reads WIRE_ODB, writes WIRE_OUT)
# Output lines: LAYER xlo ylo xhi yhi, in database units; the first line is "DBU n".
# Segments (with their end extensions) and the router's patches are written; vias are not,
# since the GDS merge writes them as cells of their own.
import os
import sys

import odb

src = os.environ.get("WIRE_ODB")
out = os.environ.get("WIRE_OUT")
if not src or not out:
    sys.exit("wire_shapes: WIRE_ODB and WIRE_OUT are required")
db = odb.dbDatabase.create()
if odb.read_db(db, src) is None:
    sys.exit(f"wire_shapes: cannot read {src}")
block = db.getChip().getBlock()
count = 0
with open(out, "w") as handle:
    handle.write(f"DBU {block.getDbUnitsPerMicron()}\n")
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        itr.begin(wire)
        while itr.getNextPath(path):
            while itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                layer = path_shape.layer.getName()
                handle.write(f"{layer} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}\n")
                count += 1
if count == 0:
    sys.exit("wire_shapes: no wire shape found")
print(f"wire_shapes: {count} shapes written to {out}")
