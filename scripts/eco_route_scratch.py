# Routes the listed nets of a routed database and keeps every other wire (flow/eco_route.tcl).
# Nets whose guides overlap share a window, and each window is routed by a session of its own on
# a copy cut down to it, where every other signal net is special and its wires are fixed shapes.
# Kept nets that lie on a new cell's pin, or block the router's access to one, are routed again
# too (ECO_ROUTE_DIR/cleared.txt). The routed wires go to ECO_ROUTE_WIRES as the wire encoder's
# calls that rebuild them.
# Run with: openroad -python -exit scripts/eco_route_scratch.py
# (reads ECO_ROUTE_IN and ECO_ROUTE_NETS, writes ECO_ROUTE_WIRES, ECO_ROUTE_DRC and its sessions'
# files in ECO_ROUTE_DIR; ECO_ROUTE_THREADS (sessions at a time), ECO_ROUTE_WINDOW_THREADS (threads
# a session), ECO_ROUTE_ITERS, ECO_ROUTE_ROUNDS and ECO_ROUTE_MARGIN in um are optional)
import json
import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

start = time.time()

# the router's schedule after its first pass (FlexDR strategy), in its costs of a route shape and
# of a marker. the passes that rip up every net in every tile are left out: all run in the mode
# that works around markers only.
SHAPE_COST = 8
MARKER_COST = 32
FIRST_PASS = (7, 0, 3, SHAPE_COST, 0, SHAPE_COST, 0.95, 1, 1)
SCHEDULE = (
    [(7, -offset, 8, SHAPE_COST, MARKER_COST, 2 * SHAPE_COST, 0.95) for offset in range(7)]
    + [(7, -offset, 8, 2 * SHAPE_COST, MARKER_COST, (3 if offset < 5 else 4) * SHAPE_COST, 0.95)
       for offset in range(7)]
    + [(7, -offset, 8, 4 * SHAPE_COST, MARKER_COST, (4 if offset < 2 else 10) * SHAPE_COST, 0.95)
       for offset in range(7)]
    + [(7, -offset, 8, 8 * SHAPE_COST, 2 * MARKER_COST, (10 if offset < 4 else 50) * SHAPE_COST, 0.95)
       for offset in range(7)]
    + [(7, -offset, 8, 16 * SHAPE_COST, 4 * MARKER_COST, (50 if offset < 6 else 100) * SHAPE_COST, 0.95)
       for offset in range(7)]
    + [(7, -offset, 16, 16 * SHAPE_COST, 4 * MARKER_COST, 100 * SHAPE_COST, 0.99) for offset in range(7)]
    + [(7, -offset, 32, 32 * SHAPE_COST, 8 * MARKER_COST, 100 * SHAPE_COST, 0.999) for offset in range(7)]
    + [(7, -offset, 64, 64 * SHAPE_COST, 16 * MARKER_COST, 100 * SHAPE_COST, 0.999) for offset in range(7)]
)


def report(text):
    print(f"eco_route: {text} ({time.time() - start:.0f} s)", flush=True)


def fail(text):
    print(f"eco_route: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        fail(f"{name} is required")
    return value


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def wire_shapes(wire):
    """Segments, vias and the router's patches of a wire, as (layer or via, box, via origin)."""
    shapes = []
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                point = path_shape.point
                shapes.append((shape.getTechVia() or shape.getVia(), box, (point.x(), point.y())))
            else:
                shapes.append((path_shape.layer, box, None))
    # patches are rectangles around the last point, which the path iterator passes over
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
            shapes.append((decoder.getLayer(), (x + x1, y + y1, x + x2, y + y2), None))
    return shapes


def layer_name(shape):
    """The layer a wire shape stands on; a via counts with its bottom layer."""
    if isinstance(shape, odb.dbTechLayer):
        return shape.getName()
    return shape.getBottomLayer().getName()


def write_wire(handle, name, wire):
    handle.write(f"net {{{name}}}\n")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    kinds = {odb.dbWireDecoder.PATH: "path", odb.dbWireDecoder.JUNCTION: "junction",
             odb.dbWireDecoder.SHORT: "short", odb.dbWireDecoder.VWIRE: "virtual"}
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in kinds:
            layer = decoder.getLayer().getName()
            wire_type = decoder.getWireType()
            junction = decoder.getJunctionValue() if op != odb.dbWireDecoder.PATH else -1
            rule = "-"
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = decoder.getRule().getNonDefaultRule().getName()
            extension = "-"
            if op == odb.dbWireDecoder.JUNCTION:
                # the encoder writes the junction's own point itself
                point_op = decoder.next()
                if point_op == odb.dbWireDecoder.POINT_EXT:
                    extension = decoder.getPoint_ext()[2]
                elif point_op != odb.dbWireDecoder.POINT:
                    fail(f"net {name}: junction without its point")
            handle.write(f"{kinds[op]} {layer} {wire_type} {junction} {{{rule}}} {extension}\n")
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            handle.write(f"point {x} {y}\n")
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            handle.write(f"point {x} {y} {extension}\n")
        elif op == odb.dbWireDecoder.TECH_VIA:
            handle.write(f"techvia {decoder.getTechVia().getName()}\n")
        elif op == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            boxes = " ".join(f"{box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
                             for box in via.getBoxes())
            handle.write(f"via {{{via.getName()}}} {boxes}\n")
        elif op == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            handle.write("rect " + " ".join(str(wire.getData(index + k)) for k in range(4)) + "\n")
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            handle.write(f"iterm {{{iterm.getInst().getName()}}} {iterm.getMTerm().getName()}\n")
        elif op == odb.dbWireDecoder.BTERM:
            handle.write(f"bterm {{{decoder.getBTerm().getName()}}}\n")
        else:
            fail(f"net {name}: wire code {op} not handled")
    handle.write("end\n")


def braced(text):
    """The names in braces of a line written by write_wire, and the words outside them."""
    return re.findall(r"\{([^}]*)\}|(\S+)", text)


def read_wires(block, path):
    """Rebuilds the wires of a file written by write_wire; returns the nets' names."""
    tech = block.getTech()
    names = []
    encoder = odb.dbWireEncoder()
    with open(path) as handle:
        for line in handle:
            fields = [name or word for name, word in braced(line)]
            kind = fields[0]
            if kind == "net":
                net = block.findNet(fields[1])
                if net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
                encoder.begin(odb.dbWire_create(net))
                names.append(fields[1])
            elif kind in ("path", "junction", "short", "virtual"):
                layer = tech.findLayer(fields[1])
                wire_type, junction, rule_name, extension = fields[2], int(fields[3]), fields[4], fields[5]
                rule = None
                if rule_name != "-":
                    ndr = block.findNonDefaultRule(rule_name) or tech.findNonDefaultRule(rule_name)
                    rule = ndr.getLayerRule(layer)
                tail = (rule,) if rule is not None else ()
                if kind == "path":
                    encoder.newPath(layer, wire_type, *tail)
                elif kind == "junction" and extension == "-":
                    encoder.newPath(junction, wire_type, *tail)
                elif kind == "junction":
                    encoder.newPathExt(junction, int(extension), wire_type, *tail)
                elif kind == "short":
                    encoder.newPathShort(junction, layer, wire_type, *tail)
                else:
                    encoder.newPathVirtualWire(junction, layer, wire_type, *tail)
            elif kind == "point":
                # an extension goes with an explicit property, since addPoint(x, y, z) reads z as one
                if len(fields) == 4:
                    encoder.addPoint(int(fields[1]), int(fields[2]), int(fields[3]), 0)
                else:
                    encoder.addPoint(int(fields[1]), int(fields[2]))
            elif kind == "techvia":
                encoder.addTechVia(tech.findVia(fields[1]))
            elif kind == "via":
                via = block.findVia(fields[1])
                if via is None:
                    via = odb.dbVia_create(block, fields[1])
                    for at in range(2, len(fields), 5):
                        odb.dbBox_create(via, tech.findLayer(fields[at]), *(int(value) for value in fields[at + 1:at + 5]))
                encoder.addVia(via)
            elif kind == "rect":
                encoder.addRect(*(int(value) for value in fields[1:5]))
            elif kind == "iterm":
                encoder.addITerm(block.findInst(fields[1]).findITerm(fields[2]))
            elif kind == "bterm":
                encoder.addBTerm(block.findBTerm(fields[1]))
            elif kind == "end":
                encoder.end()
            else:
                fail(f"{path}: line not understood: {line.strip()}")
    return names


def load(state):
    """The input database with the nets routed again stripped of their wires, and the wires of
    the windows routed in earlier rounds put in."""
    tech = Tech()
    design = Design(tech)
    design.readDb(setting("ECO_ROUTE_IN"))
    block = design.getBlock()
    for name in state["cleared"]:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    for path in state["imports"]:
        read_wires(block, path)
    return tech, design, block


def plan(state):
    tech, design, block = load(state)
    units = block.getDbUnitsPerMicron()
    margin = int(float(setting("ECO_ROUTE_MARGIN", "6")) * units)
    listed = set(state["listed"])

    # pins and blockages of new cells (cells whose signal pins are all on listed nets), by layer
    cells = {}
    new_cells = 0
    for inst in block.getInsts():
        signal = [iterm for iterm in inst.getITerms()
                  if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
        if not signal or any(iterm.getNet().getName() not in listed for iterm in signal):
            continue
        new_cells += 1
        geometry = [(layer.getName(), box, iterm.getNet().getName())
                    for iterm in signal for layer, box in iterm.getGeometries()]
        transform = inst.getTransform()
        for obstruction in inst.getMaster().getObstructions():
            low = odb.Point(obstruction.xMin(), obstruction.yMin())
            high = odb.Point(obstruction.xMax(), obstruction.yMax())
            transform.apply(low)
            transform.apply(high)
            geometry.append((obstruction.getTechLayer().getName(), odb.Rect(low, high), None))
        for layer, box, owner in geometry:
            for column in range(box.xMin() // units, box.xMax() // units + 1):
                for row in range(box.yMin() // units, box.yMax() // units + 1):
                    cells.setdefault((column, row), []).append(
                        (layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), owner))

    # the kept nets' extents, and the kept nets with a shape on a new cell's pin or blockage: the
    # router takes both for fixed shapes and would not report the short between them
    pending = set(state["pending"])
    extents = {}
    covering = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in pending:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = wire_shapes(wire)
        boxes = [shape[1] for shape in shapes]
        extents[net.getName()] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                  max(box[2] for box in boxes), max(box[3] for box in boxes))
        on_cell = False
        for shape, box, _ in shapes:
            layer = layer_name(shape)
            for column in range(box[0] // units, box[2] // units + 1):
                for row in range(box[1] // units, box[3] // units + 1):
                    if any(layer == other and owner != net.getName() and overlaps(box, cell)
                           for other, cell, owner in cells.get((column, row), ())):
                        on_cell = True
        if on_cell:
            covering.append(net.getName())
    for name in covering:
        del extents[name]
    report(f"{len(state['pending'])} nets to route, {new_cells} new cells, "
           f"{len(covering)} kept nets on their pins routed again")
    routed = state["pending"] + covering

    # nets whose guides overlap share a window; a window is their bounding box and the margin
    boxes = []
    for name in routed:
        guides = [guide.getBox() for guide in block.findNet(name).getGuides()]
        if not guides:
            fail(f"net {name} has no global route")
        boxes.append((min(box.xMin() for box in guides), min(box.yMin() for box in guides),
                      max(box.xMax() for box in guides), max(box.yMax() for box in guides)))
    parent = list(range(len(routed)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    order = sorted(range(len(routed)), key=lambda i: boxes[i][0])
    for position, i in enumerate(order):
        for j in order[position + 1:]:
            if boxes[j][0] > boxes[i][2]:
                break
            if overlaps(boxes[i], boxes[j]):
                parent[root(j)] = root(i)
    groups = {}
    for i in range(len(routed)):
        groups.setdefault(root(i), []).append(i)
    die = block.getDieArea()
    windows = []
    for members in groups.values():
        box = [max(die.xMin(), min(boxes[i][0] for i in members) - margin),
               max(die.yMin(), min(boxes[i][1] for i in members) - margin),
               min(die.xMax(), max(boxes[i][2] for i in members) + margin),
               min(die.yMax(), max(boxes[i][3] for i in members) + margin)]
        held = [name for name, extent in extents.items() if overlaps(extent, box)]
        windows.append({"box": box, "nets": [routed[i] for i in members], "held": held})
    # the largest windows first, so that the last ones to finish are small; a window waits for
    # the earlier windows it overlaps and takes their wires
    windows.sort(key=lambda window: -(window["box"][2] - window["box"][0]) * (window["box"][3] - window["box"][1]))
    for index, window in enumerate(windows):
        window["after"] = [earlier for earlier in range(index) if overlaps(windows[earlier]["box"], window["box"])]
    supply = {net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    return windows, covering, supply


def route_window(state, index, prefix, iterations):
    window = state["windows"][index]
    tech, design, block = load(state)
    box = window["box"]
    routed = set(window["nets"])
    held = set(window["held"])
    for name in routed:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    for earlier in window["after"]:
        held.update(read_wires(block, f"{os.path.dirname(prefix)}/window{earlier}.wires"))

    # the zone: the 1 um squares within the margin of a routed net's guide. cells, wires and
    # supply shapes outside it are left out; every routed shape must then lie 2 um inside it.
    units = block.getDbUnitsPerMicron()
    margin = int(float(setting("ECO_ROUTE_MARGIN", "6")) * units)
    zone = set()
    for name in routed:
        for guide in block.findNet(name).getGuides():
            bounds = guide.getBox()
            for column in range((bounds.xMin() - margin) // units, (bounds.xMax() + margin) // units + 1):
                for row in range((bounds.yMin() - margin) // units, (bounds.yMax() + margin) // units + 1):
                    zone.add((column, row))

    def in_zone(bounds):
        return any((column, row) in zone
                   for column in range(bounds[0] // units, bounds[2] // units + 1)
                   for row in range(bounds[1] // units, bounds[3] // units + 1))

    # cells outside the zone go; the cells inside keep only their pins on routed nets, so that
    # pin access works on those alone
    for inst in list(block.getInsts()):
        on_routed = any(iterm.getNet() is not None and iterm.getNet().getName() in routed
                        for iterm in inst.getITerms())
        bounds = inst.getBBox()
        if not on_routed and not in_zone((bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())):
            odb.dbInst_destroy(inst)
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getName() not in routed and net.getSigType() not in ("POWER", "GROUND"):
                iterm.disconnect()

    # supply shapes outside the zone go
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for sbox in list(swire.getWires()):
                    if not in_zone((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())):
                        odb.dbSBox_destroy(sbox)

    # every other signal net becomes special, its wires inside the zone special wires
    count = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed:
            continue
        net.clearGuides()
        wire = net.getWire()
        if wire is not None:
            if net.getName() in held:
                swire = odb.dbSWire_create(net, "ROUTED")
                for shape, bounds, origin in wire_shapes(wire):
                    if not in_zone(bounds):
                        continue
                    count += 1
                    if origin is not None:
                        odb.dbSBox_create(swire, shape, origin[0], origin[1], "STRIPE")
                        continue
                    # a special wire's centre line is taken from an even side of its box, so a
                    # box odd both ways goes in as two overlapping boxes one unit narrower
                    x1, y1, x2, y2 = bounds
                    if (x2 - x1) % 2 and (y2 - y1) % 2:
                        odb.dbSBox_create(swire, shape, x1, y1, x2 - 1, y2, "STRIPE")
                        odb.dbSBox_create(swire, shape, x1 + 1, y1, x2, y2, "STRIPE")
                    else:
                        odb.dbSBox_create(swire, shape, x1, y1, x2, y2, "STRIPE")
            odb.dbWire_destroy(wire)
        net.setSpecial()

    # the die and the global routing grid cut to the window, on the grid's own lines
    outer = block.getDieArea()
    grid = block.getGCellGrid()
    grid_x = grid.getGridX()
    grid_y = grid.getGridY()
    first_x = max(i for i, x in enumerate(grid_x) if x <= box[0])
    first_y = max(i for i, y in enumerate(grid_y) if y <= box[1])
    last_x = [i for i, x in enumerate(grid_x) if x >= box[2]]
    last_y = [i for i, y in enumerate(grid_y) if y >= box[3]]
    x_max = grid_x[last_x[0]] if last_x else outer.xMax()
    y_max = grid_y[last_y[0]] if last_y else outer.yMax()
    last_x = last_x[0] if last_x else len(grid_x)
    last_y = last_y[0] if last_y else len(grid_y)
    block.setDieArea(odb.Rect(grid_x[first_x], grid_y[first_y], x_max, y_max))
    grid.resetGrid()
    grid.addGridPatternX(grid_x[first_x], last_x - first_x, grid_x[1] - grid_x[0])
    grid.addGridPatternY(grid_y[first_y], last_y - first_y, grid_y[1] - grid_y[0])
    report(f"window {index} {box}: {len(routed)} nets to route, {len(block.getInsts())} cells, "
           f"{count} special shapes")

    # the router's schedule repeats its first pass, which rips up and routes again in every
    # tile of the die, three times. the first pass runs once here, then only passes that work
    # around the markers.
    design.evalTclString(f"set_thread_count {setting('ECO_ROUTE_THREADS', '1')}")
    design.evalTclString(f"detailed_route -output_drc {{{prefix}.drc}} -verbose 1 -single_step_dr")
    # markers that outlast three passes are taken for a kept wire in the way, which the next
    # round routes again
    best = None
    stale = 0
    for step in [FIRST_PASS] + [step + (0, 0) for step in SCHEDULE[:iterations]]:
        design.evalTclString("utl::teeStringBegin")
        design.evalTclString("drt::step_dr " + " ".join(str(value) for value in step))
        counts = re.findall(r"Number of violations = (\d+)", design.evalTclString("utl::teeStringEnd"))
        count = int(counts[-1]) if counts else None
        if count == 0:
            break
        if count is not None and (best is None or count < best):
            best = count
            stale = 0
        else:
            stale += 1
            if stale == 3:
                break
    design.evalTclString("drt::step_end")
    if os.environ.get("ECO_ROUTE_KEEP") == "1":
        design.evalTclString(f"write_db {{{prefix}.odb}}")

    # shapes outside the zone were not seen by the router: every routed shape must lie 2 um
    # inside it, except at the die's own edge
    guard = 2 * units

    def inside(bounds):
        for column in range((bounds[0] - guard) // units, (bounds[2] + guard) // units + 1):
            for row in range((bounds[1] - guard) // units, (bounds[3] + guard) // units + 1):
                if (column, row) in zone:
                    continue
                if outer.xMin() <= column * units < outer.xMax() and outer.yMin() <= row * units < outer.yMax():
                    return False
        return True

    with open(f"{prefix}.wires", "w") as handle:
        for name in window["nets"]:
            wire = block.findNet(name).getWire()
            if wire is None:
                fail(f"net {name} left without a wire")
            if not all(inside(bounds) for _, bounds, _ in wire_shapes(wire)):
                fail(f"net {name} reaches the edge of its zone (raise ECO_ROUTE_MARGIN)")
            write_wire(handle, name, wire)


def session(environment, log_path):
    log = open(log_path, "w")
    return subprocess.Popen(
        [os.environ.get("OPENROAD_EXE", "openroad"), "-python", "-exit", os.path.abspath(__file__)],
        env=dict(os.environ, **environment), stdout=log, stderr=subprocess.STDOUT)


def run_windows(state, directory, jobs):
    """One session a window, as many at a time as there are jobs, each with ECO_ROUTE_WINDOW_THREADS threads (1 unless set); a window
    starts once the windows it overlaps are routed. A session that ends on a signal is started
    once more."""
    windows = state["windows"]
    waiting = list(range(len(windows)))
    running = {}
    done = set()
    tries = {}
    failed = []
    while (waiting or running) and not failed:
        for index in list(waiting):
            if len(running) >= jobs:
                break
            if not all(earlier in done for earlier in windows[index]["after"]):
                continue
            waiting.remove(index)
            tries[index] = tries.get(index, 0) + 1
            running[index] = session({"ECO_ROUTE_WINDOW": str(index), "ECO_ROUTE_THREADS": setting("ECO_ROUTE_WINDOW_THREADS", "1"),
                                      "ECO_ROUTE_DIR": directory},
                                     os.path.join(directory, f"window{index}.log"))
        for index, process in list(running.items()):
            if process.poll() is None:
                continue
            del running[index]
            if process.returncode == 0:
                done.add(index)
            elif process.returncode < 0 and tries[index] == 1:
                report(f"window {index} ended on signal {-process.returncode}, started again")
                os.replace(os.path.join(directory, f"window{index}.log"),
                           os.path.join(directory, f"window{index}.signal.log"))
                waiting.insert(0, index)
            else:
                failed.append((index, process.returncode))
        time.sleep(1)
    for process in running.values():
        process.wait()
    if failed:
        index, code = failed[0]
        fail(f"window {index} failed ({code}), see {directory}/window{index}.log")


iterations = int(setting("ECO_ROUTE_ITERS", "10"))
if "ECO_ROUTE_WINDOW" in os.environ:
    directory = setting("ECO_ROUTE_DIR")
    index = int(os.environ["ECO_ROUTE_WINDOW"])
    with open(os.path.join(directory, "plan.json")) as handle:
        state = json.load(handle)
    route_window(state, index, os.path.join(directory, f"window{index}"), iterations)
    report(f"window {index} routed")
    sys.exit(0)
if "ECO_ROUTE_PLAN" in os.environ:
    directory = setting("ECO_ROUTE_DIR")
    with open(os.path.join(directory, "state.json")) as handle:
        state = json.load(handle)
    windows, covering, supply = plan(state)
    state["cleared"] += covering
    state["windows"] = windows
    state["supply"] = sorted(supply)
    with open(os.path.join(directory, "plan.json"), "w") as handle:
        json.dump(state, handle)
    sys.exit(0)

top = setting("ECO_ROUTE_DIR")
with open(setting("ECO_ROUTE_NETS")) as handle:
    listed = [line.strip() for line in handle if line.strip()]
state = {"listed": listed, "pending": list(listed), "cleared": [], "imports": []}
rounds = int(setting("ECO_ROUTE_ROUNDS", "3"))
for round_number in range(1, rounds + 1):
    directory = os.path.join(top, f"round{round_number}")
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "state.json"), "w") as handle:
        json.dump(state, handle)
    # the plan reads the whole database, in a session of its own so that its memory is freed
    if session({"ECO_ROUTE_PLAN": "1", "ECO_ROUTE_DIR": directory}, os.path.join(directory, "plan.log")).wait():
        fail(f"the plan failed, see {directory}/plan.log")
    with open(os.path.join(directory, "plan.json")) as handle:
        state = json.load(handle)
    windows = state["windows"]
    supply = set(state["supply"])
    with open(os.path.join(directory, "plan.log")) as handle:
        print(handle.read().strip().split("\n")[-1], flush=True)
    report(f"round {round_number}: {sum(len(w['nets']) for w in windows)} nets in {len(windows)} windows, "
           f"the largest {max((w['box'][2] - w['box'][0]) * (w['box'][3] - w['box'][1]) for w in windows) / 1e6:.0f} um2")
    run_windows(state, directory, int(setting("ECO_ROUTE_THREADS", "4")))

    # clean windows are done; a window with markers is routed again in the next round, with the
    # kept nets in its markers
    pending = []
    blockers = set()
    markers = 0
    failing = 0
    for index, window in enumerate(windows):
        window_markers = 0
        names = set()
        with open(os.path.join(directory, f"window{index}.drc")) as handle:
            for line in handle:
                if line.startswith("violation type"):
                    window_markers += 1
                elif line.strip().startswith("srcs:"):
                    names.update(field[4:] for field in line.split() if field.startswith("net:"))
        if window_markers == 0:
            state["imports"].append(os.path.join(directory, f"window{index}.wires"))
            continue
        markers += window_markers
        failing += 1
        pending += window["nets"]
        blockers.update(name for name in names if name not in listed and name not in supply)
    report(f"round {round_number}: {markers} markers in {failing} windows, {len(blockers)} kept nets in them")
    if markers == 0:
        break
    blockers = sorted(blockers - set(state["cleared"]))
    if not blockers or round_number == rounds:
        fail(f"{markers} markers left by the router, see {directory}/window<n>.drc")
    state["cleared"] += blockers
    state["pending"] = pending + blockers

# the routed wires, and the markers of each window's last session
with open(setting("ECO_ROUTE_WIRES"), "w") as wires:
    for path in state["imports"]:
        with open(path) as handle:
            wires.write(handle.read())
with open(setting("ECO_ROUTE_DRC"), "w") as drc:
    for path in state["imports"]:
        with open(path[:-len(".wires")] + ".drc") as handle:
            drc.write(handle.read())
cleared = state["cleared"]
with open(os.path.join(top, "cleared.txt"), "w") as handle:
    handle.write("".join(f"{name}\n" for name in cleared))
with open(os.path.join(top, "routed.txt"), "w") as handle:
    handle.write("".join(f"{name}\n" for name in listed + cleared))
report(f"{len(listed) + len(cleared)} nets routed ({len(cleared)} of them kept nets routed again), "
       f"{len(state['imports'])} windows, no marker")
