# cut a copy of the global-routed database down to a window; nets that leave it end on a block pin
import os
import odb
from openroad import Design, Tech

window = [float(value) for value in os.environ["WINDOW"].split()]
tech = Tech()
design = Design(tech)
design.readDb(os.environ.get("SOURCE", "5_1_grt.odb"))
block = design.getBlock()
units = block.getDbUnitsPerMicron()
x1, y1, x2, y2 = (int(round(value * units)) for value in window)

def inside(box):
    return box.xMin() >= x1 and box.yMin() >= y1 and box.xMax() <= x2 and box.yMax() <= y2

kept = set()
for inst in block.getInsts():
    if inside(inst.getBBox()):
        kept.add(inst.getName())

# crossing nets
plan = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    terms = [iterm.getInst().getName() in kept for iterm in net.getITerms()]
    plan[net.getName()] = (sum(terms), len(terms) - sum(terms) + len(list(net.getBTerms())))

for bterm in list(block.getBTerms()):
    odb.dbBTerm_destroy(bterm)
for inst in list(block.getInsts()):
    if inst.getName() not in kept:
        odb.dbInst_destroy(inst)

crossing = 0
internal = 0
for name, (count_in, count_out) in plan.items():
    net = block.findNet(name)
    net.clearGuides()
    if count_in == 0:
        odb.dbNet_destroy(net)
        continue
    if count_out > 0 and count_in >= 1:
        bterm = odb.dbBTerm_create(net, "p_" + str(crossing))
        bterm.setIoType("INOUT")
        crossing += 1
    else:
        internal += 1

# supply shapes clipped to the window
clipped = 0
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in list(swire.getWires()):
            if inside(sbox):
                continue
            if sbox.isVia() or sbox.xMax() <= x1 or sbox.xMin() >= x2 or sbox.yMax() <= y1 or sbox.yMin() >= y2:
                odb.dbSBox_destroy(sbox)
                continue
            layer = sbox.getTechLayer()
            shape = sbox.getWireShapeType()
            box = (max(sbox.xMin(), x1), max(sbox.yMin(), y1), min(sbox.xMax(), x2), min(sbox.yMax(), y2))
            odb.dbSBox_destroy(sbox)
            odb.dbSBox_create(swire, layer, *box, shape)
            clipped += 1

for row in list(block.getRows()):
    box = row.getBBox()
    if not inside(box):
        odb.dbRow_destroy(row)
block.setDieArea(odb.Rect(x1, y1, x2, y2))
block.setCoreArea(odb.Rect(x1, y1, x2, y2))
print(f"cut: window {window}, {len(kept)} cells, {internal} internal nets, {crossing} crossing nets, {clipped} supply shapes clipped")
design.writeDb(os.environ["TARGET"])
