# Writes the small databases of the eco route comparison's self-test into the folder given as
# ECO_CASE_DIR: four buffers in a row on ASAP7, nets a and b routed on M2 and M3, net c without
# a wire in before.odb, and a supply net with one M1 rail.
# Run with: openroad -python -exit tests/cases/eco_route/make_case.py
#   good.odb       c routed, nothing else changed
#   moved.odb      c routed, and b's via stack one track to the right
#   patched.odb    c routed, and a patch added to a
#   unrouted.odb   c still without a wire
#   supply.odb     c routed, and the rail one unit shorter
#   session.odb    c routed along another track, as a routing session's copy that differs
import os

import odb

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
folder = os.environ["ECO_CASE_DIR"]


def build(route_c=True, move_b=False, patch_a=False, short_rail=False, c_track=216):
    db = odb.dbDatabase.create()
    odb.read_lef(db, f"{platform}/lef/asap7_tech_1x_201209.lef")
    odb.read_lef(db, f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef")
    tech = db.getTech()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "eco_route_case")
    block.setDieArea(odb.Rect(0, 0, 4000, 1080))
    master = db.findMaster("BUFx2_ASAP7_75t_R")
    cells = []
    for index in range(4):
        inst = odb.dbInst_create(block, master, f"u{index}")
        inst.setLocation(540 + index * 756, 0)
        inst.setPlacementStatus("PLACED")
        cells.append(inst)
    nets = {}
    for index, name in enumerate("abc"):
        net = odb.dbNet_create(block, name)
        cells[index].findITerm("Y").connect(net)
        cells[index + 1].findITerm("A").connect(net)
        nets[name] = net
    m1, m2, m3 = (tech.findLayer(name) for name in ("M1", "M2", "M3"))
    via12, via23 = tech.findVia("VIA12"), tech.findVia("VIA23")

    def route(net, x1, x2, track, patch=False):
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        encoder.newPath(m1, "ROUTED")
        encoder.addPoint(x1, track)
        encoder.addTechVia(via12)
        encoder.addPoint(x2, track)
        if patch:
            encoder.addRect(-20, -9, 0, 9)
        encoder.addTechVia(via23)
        encoder.addPoint(x2, track + 144)
        encoder.end()

    route(nets["a"], 720, 1080, 216, patch=patch_a)
    route(nets["b"], 1476, 1872 if move_b else 1836, 216)
    if route_c:
        route(nets["c"], 2232, 2592, c_track)

    supply = odb.dbNet_create(block, "VSS")
    supply.setSigType("GROUND")
    supply.setSpecial()
    swire = odb.dbSWire_create(supply, "ROUTED")
    odb.dbSBox_create(swire, m1, 0, -9, 4000 - (1 if short_rail else 0), 9, "FOLLOWPIN")
    return db


cases = {
    "before": dict(route_c=False),
    "good": {},
    "moved": dict(move_b=True),
    "patched": dict(patch_a=True),
    "unrouted": dict(route_c=False),
    "supply": dict(short_rail=True),
    "session": dict(c_track=252),
}
for name, options in cases.items():
    odb.write_db(build(**options), os.path.join(folder, f"{name}.odb"))
with open(os.path.join(folder, "nets.txt"), "w") as handle:
    handle.write("c\n")
print(f"make_case: {len(cases)} databases written to {folder}")
