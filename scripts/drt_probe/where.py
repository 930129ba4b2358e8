# the M2 shapes and cell pins at each M2 end-of-line keep-out marker
import collections, os, re, sys
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()

markers = []
kind = None
for line in open(os.environ["DRC"]):
    if line.startswith("violation type:"):
        kind = line.split(":", 1)[1].strip()
    elif line.strip().startswith("srcs:"):
        nets = [field[4:].replace("\\", "") for field in line.split() if field.startswith("net:")]
    m = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
    if m and kind == os.environ.get("KIND", "Lef58EolKeepOut") and m.group(5) == "M2":
        box = [int(round(float(v) * units)) for v in m.groups()[:4]]
        if box[1] != box[3]:
            markers.append((box, nets))
print("distinct markers", len(markers))

def shapes(net):
    out = []
    wire = net.getWire()
    if wire is None:
        return out
    itr = odb.dbWirePathItr(); path = odb.dbWirePath(); ps = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(ps):
            s = ps.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                out.append(("via:" + via.getName(), (ps.point.x(), ps.point.y())))
            else:
                out.append(("wire:" + ps.layer.getName(), (s.xMin(), s.yMin(), s.xMax(), s.yMax())))
    return out

def pin_at(net, x, y):
    for iterm in net.getITerms():
        rect = iterm.getBBox()
        if rect.xMin() <= x <= rect.xMax() and rect.yMin() <= y <= rect.yMax():
            return iterm.getInst(), iterm.getMTerm().getName(), rect
    return None

summary = collections.Counter()
pairs = collections.Counter()
details = []
for box, nets in markers:
    cx, cy = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
    found = []
    for name in nets:
        net = block.findNet(name)
        if net is None or net.isSpecial():
            found.append((name, "special"))
            continue
        near = []
        for what, geometry in shapes(net):
            if what.startswith("via:") and abs(geometry[0] - cx) < 60 and abs(geometry[1] - cy) < 30:
                near.append((what, geometry))
            elif what == "wire:M2" and geometry[0] - 40 < cx < geometry[2] + 40 and geometry[1] - 20 < cy < geometry[3] + 20:
                near.append((what, geometry))
        vias12 = [g for w, g in near if w.startswith("via:") and ("12" in w or "M2_M1" in w or "V1" in w.upper())]
        pin = None
        for g in vias12:
            pin = pin_at(net, g[0], g[1])
            if pin:
                break
        found.append((name, near, pin))
    kinds = []
    masters = []
    for entry in found:
        if entry[1] == "special":
            kinds.append("supply"); continue
        name, near, pin = entry
        if pin:
            kinds.append("pin-access via"); masters.append((pin[0].getMaster().getName(), pin[1], pin[0].getName(), pin[0].getLocation()))
        elif any(w.startswith("via:") for w, g in near):
            kinds.append("other via")
        else:
            kinds.append("wire")
    summary[tuple(sorted(kinds))] += 1
    if len(masters) == 2:
        same = masters[0][2] == masters[1][2]
        pairs["same cell" if same else "two cells"] += 1
        dx = None
    details.append((box, found, masters))
print(summary)
print(pairs)
cells = collections.Counter()
for box, found, masters in details:
    for m in masters:
        cells[(re.sub(r"_ASAP7_75t_\w+", "", m[0]), m[1])] += 1
print(cells.most_common(25))
for box, found, masters in details[:12]:
    print("marker", [v / units for v in box])
    for entry in found:
        if entry[1] == "special":
            print("   ", entry); continue
        name, near, pin = entry
        print("   net", name, [(w, g) for w, g in near][:6], "pin", (pin[0].getName(), pin[0].getMaster().getName(), pin[1], [pin[2].xMin(), pin[2].yMin(), pin[2].xMax(), pin[2].yMax()]) if pin else None)

# preferred access points of the pins at the markers, against the vias the router placed
agree = collections.Counter()
for box, found, masters in details:
    for entry in found:
        if entry[1] == "special" or entry[2] is None:
            continue
        name, near, pin = entry
        inst, mterm, rect = pin
        iterm = inst.findITerm(mterm)
        vias = [g for w, g in near if w == "via:VIA12" and rect.xMin() <= g[0] <= rect.xMax() and rect.yMin() <= g[1] <= rect.yMax()]
        prefs = []
        for ap in iterm.getPrefAccessPoints():
            point = ap.getPoint()
            px, py = point
            bbox = inst.getBBox()
            orient = inst.getOrient()
            x = bbox.xMin() + (bbox.getDX() - px if orient in ("MY", "R180") else px)
            y = bbox.yMin() + (bbox.getDY() - py if orient in ("MX", "R180") else py)
            prefs.append((x, y))
        aps = []
        key = ("via on preferred AP" if any(v in prefs for v in vias) else ("same track as preferred AP" if any(v[1] == p[1] for v in vias for p in prefs) else "via off preferred AP track"))
        key0 = "via on preferred AP" if any(v in prefs for v in vias) else ("no preferred AP" if not prefs else "via off preferred AP")
        agree[key] += 1
        
        if len(agree) and sum(agree.values()) <= 6:
            print("  ", inst.getName(), mterm, "vias", vias, "pref", prefs, "all", len(aps))
print(agree)

# preferred access points of the two pins of one cell at a site: same track or not
tracks = collections.Counter()
for box, found, masters in details:
    pins = [entry[2] for entry in found if entry[1] != "special" and entry[2] is not None]
    if len(pins) != 2 or pins[0][0].getName() != pins[1][0].getName():
        continue
    rows = []
    for inst, mterm, rect in pins:
        bbox = inst.getBBox()
        ys = set()
        for ap in inst.findITerm(mterm).getPrefAccessPoints():
            py = ap.getPoint()[1]
            ys.add(bbox.yMin() + (bbox.getDY() - py if inst.getOrient() in ("MX", "R180") else py))
        rows.append(ys)
    tracks["preferred on different tracks" if rows[0] and rows[1] and not (rows[0] & rows[1]) else "preferred share a track or missing"] += 1
print(tracks)
