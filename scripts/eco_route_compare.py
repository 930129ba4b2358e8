# Compares the wires of two databases net by net, for the eco route (flow/eco_route.tcl).
# Every net must have exactly the same segments, vias and patches in both, and every supply net
# the same special wires, except the routed nets, which must have a wire in the second. With
# ECO_COMPARE_ROUTED, the routed nets' wires must also equal those of the databases it names
# (the routing sessions' own copies).
# Run with: openroad -python -exit scripts/eco_route_compare.py
# (reads ECO_COMPARE_BEFORE, ECO_COMPARE_AFTER and ECO_COMPARE_NETS, the routed nets a line;
# ECO_COMPARE_ROUTED is an optional list of databases separated by spaces)
import os
import sys

import odb


def fail(text):
    print(f"eco_route_compare: {text}", flush=True)
    sys.exit(1)


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        fail(f"cannot read {path}")
    return db.getChip().getBlock()


def wire_shapes(wire):
    shapes = []
    if wire is None:
        return shapes
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = path_shape.layer.getName()
            shapes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif op == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + k) for k in range(4))
            shapes.append(("patch " + decoder.getLayer().getName(), x + x1, y + y1, x + x2, y + y2))
    return sorted(shapes)


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                name = via.getName()
            else:
                name = box.getTechLayer().getName()
            shapes.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType()))
    return sorted(shapes)


for name in ("ECO_COMPARE_BEFORE", "ECO_COMPARE_AFTER", "ECO_COMPARE_NETS"):
    if not os.environ.get(name):
        fail(f"{name} is required")
with open(os.environ["ECO_COMPARE_NETS"]) as handle:
    routed = {line.strip() for line in handle if line.strip()}
before = read(os.environ["ECO_COMPARE_BEFORE"])
after = read(os.environ["ECO_COMPARE_AFTER"])

changed = []
unrouted = []
compared = 0
after_names = set()
for net in after.getNets():
    name = net.getName()
    after_names.add(name)
    if name in routed:
        if net.getWire() is None:
            unrouted.append(name)
        continue
    old = before.findNet(name)
    if old is None:
        changed.append(f"{name} (not in the first database)")
        continue
    compared += 1
    if net.isSpecial() != old.isSpecial():
        changed.append(f"{name} (special in one database only)")
    elif net.isSpecial():
        if special_shapes(net) != special_shapes(old):
            changed.append(f"{name} (special wires)")
    elif wire_shapes(net.getWire()) != wire_shapes(old.getWire()):
        changed.append(name)
for net in before.getNets():
    if net.getName() not in after_names and net.getName() not in routed:
        changed.append(f"{net.getName()} (not in the second database)")
missing = sorted(routed - after_names)
print(f"eco_route_compare: {compared} nets compared, {len(changed)} changed; "
      f"{len(routed) - len(unrouted) - len(missing)} of {len(routed)} routed nets have wires", flush=True)

differing = []
if os.environ.get("ECO_COMPARE_ROUTED"):
    seen = set()
    for path in os.environ["ECO_COMPARE_ROUTED"].split():
        block = read(path)
        for net in block.getNets():
            name = net.getName()
            if name in routed and net.getWire() is not None:
                seen.add(name)
                if wire_shapes(net.getWire()) != wire_shapes(after.findNet(name).getWire()):
                    differing.append(name)
    print(f"eco_route_compare: {len(seen)} routed nets against the routing sessions, "
          f"{len(differing)} differ", flush=True)
    if seen != routed - set(missing):
        differing.extend(sorted(routed - seen))

if changed:
    print("eco_route_compare: changed: " + " ".join(changed[:10]))
if unrouted or missing:
    print("eco_route_compare: without wire: " + " ".join((unrouted + missing)[:10]))
if differing:
    print("eco_route_compare: not as routed: " + " ".join(differing[:10]))
if changed or unrouted or missing or differing:
    sys.exit(1)
