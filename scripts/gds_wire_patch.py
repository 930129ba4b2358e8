#!/usr/bin/env python3
# Adds to the GDS the wire shapes of the database that the flow's DEF-to-GDS merge dropped.
#
# The router writes a short end segment of a wire to the DEF as a point with zero extension after
# a collinear segment. KLayout's DEF reader joins such short-edged end segments into the segment
# before ("Joining path ... because of short-edged begin or end segments") and the few nanometres
# of wire past the joint are lost, so that the GDS misses wire ends that the database has.
# This script compares, layer by layer, the database's wire shapes (from scripts/wire_shapes.py)
# with the wires drawn in the GDS's top cell (vias are cells of their own, and a via's pad does
# not stand in for a wire end), and draws what the GDS lacks into the top cell.
#
# Usage: $PYTHON_EXE scripts/gds_wire_patch.py SHAPES IN.gds OUT.gds [--max-added N]
# It stops with an error when a layer is not in the map, when the shapes file is empty or unread,
# or when more than N regions are missing (default 1000: a wholesale loss is a broken merge, not
# short ends, and is not to be papered over).
import argparse
import sys

import klayout.db as kdb

# GDS layer of each routing layer, as in the platform's KLayout technology layer map
GDS_LAYER = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
    "M6": (60, 0), "M7": (70, 0), "M8": (80, 0), "M9": (90, 0),
}


def read_shapes(path):
    boxes = {}
    dbu = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if number == 1:
                if len(fields) != 2 or fields[0] != "DBU":
                    sys.exit(f"gds_wire_patch: {path}:1: no DBU line")
                dbu = int(fields[1])
                continue
            if len(fields) != 5:
                sys.exit(f"gds_wire_patch: {path}:{number}: line not understood: {line.strip()}")
            layer = fields[0]
            if layer not in GDS_LAYER:
                sys.exit(f"gds_wire_patch: {path}:{number}: layer {layer} has no GDS layer")
            boxes.setdefault(layer, []).append(tuple(int(v) for v in fields[1:]))
    if dbu is None or not boxes:
        sys.exit(f"gds_wire_patch: {path} holds no shape")
    return dbu, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes")
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--max-added", type=int, default=1000)
    args = parser.parse_args()

    odb_dbu, boxes = read_shapes(args.shapes)
    layout = kdb.Layout()
    layout.read(args.gds_in)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_wire_patch: {args.gds_in} has {len(tops)} top cells")
    top = tops[0]
    scale = 1.0 / (odb_dbu * layout.dbu)
    added_total = 0
    for layer, rects in sorted(boxes.items()):
        gds_number, gds_datatype = GDS_LAYER[layer]
        index = layout.find_layer(gds_number, gds_datatype)
        if index is None:
            sys.exit(f"gds_wire_patch: {args.gds_in} has no layer {layer} ({gds_number}/{gds_datatype})")
        wires = kdb.Region()
        for xlo, ylo, xhi, yhi in rects:
            wires.insert(kdb.Box(round(xlo * scale), round(ylo * scale), round(xhi * scale), round(yhi * scale)))
        wires.merge()
        # the top cell's own shapes only: vias are cells of their own, and a via's pad must not
        # stand in for the wire that runs onto it
        drawn = kdb.Region(top.shapes(index))
        drawn.merge()
        missing = wires - drawn
        missing.merge()
        added = missing.count()
        print(f"gds_wire_patch: {layer}: {len(rects)} database shapes, {added} regions missing from the GDS")
        for polygon in missing.each():
            box = polygon.bbox()
            print(f"gds_wire_patch:   {layer} at {box.center().x * layout.dbu:.3f} {box.center().y * layout.dbu:.3f} um, "
                  f"{box.width() * layout.dbu * 1000:.0f} x {box.height() * layout.dbu * 1000:.0f} nm")
        top.shapes(index).insert(missing)
        added_total += added
    if added_total > args.max_added:
        sys.exit(f"gds_wire_patch: {added_total} missing regions, over the limit of {args.max_added}")
    layout.write(args.gds_out)
    print(f"gds_wire_patch: {added_total} regions added, written to {args.gds_out}")


if __name__ == "__main__":
    main()
