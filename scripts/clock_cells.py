#!/usr/bin/env python3
"""Linear delay models of the clock tree's cells at one corner, read from the kit's Liberty."""
import argparse
import gzip
import os
import re
import sys

BUFFERS = ["BUFx2", "BUFx3", "BUFx4", "BUFx6f", "BUFx8", "BUFx10", "BUFx12f", "BUFx16f", "BUFx24"]
GATES = ["ICGx1", "ICGx2", "ICGx3", "ICGx4", "ICGx5", "ICGx2p67DC", "ICGx4DC", "ICGx5p33DC",
         "ICGx6p67DC", "ICGx8DC"]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced group")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table(group, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{", group)
    if not match:
        raise ValueError(f"no {name}")
    body = block(group, match.start())
    index_1 = numbers(re.search(r"index_1\s*\(\"([^\"]*)\"\)", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\"([^\"]*)\"\)", body).group(1))
    values = re.search(r"values\s*\((.*?)\);", body, re.S).group(1)
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values)]
    return index_1, index_2, rows


def interpolate(axis, value):
    for index in range(len(axis) - 1):
        if axis[index] <= value <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return index, (value - low) / (high - low)
    raise ValueError("empty axis")


def lookup(tab, slew, load):
    index_1, index_2, rows = tab
    i, fi = interpolate(index_1, slew)
    j, fj = interpolate(index_2, load)
    top = rows[i][j] * (1 - fj) + rows[i][j + 1] * fj
    bottom = rows[i + 1][j] * (1 - fj) + rows[i + 1][j + 1] * fj
    return top * (1 - fi) + bottom * fi


def model(text, cell, pin_in, pin_out, slew, loads):
    start = text.index(f"cell ({cell})")
    group = block(text, start)
    pin_start = re.search(r"pin\s*\(\s*" + pin_out + r"\s*\)", group).start()
    pin_group = block(group, pin_start)
    timing = None
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", pin_group):
        candidate = block(pin_group, match.start())
        if re.search(r"related_pin\s*:\s*\"" + pin_in + r"\"", candidate) and "cell_rise" in candidate:
            timing = candidate
            break
    if timing is None:
        raise ValueError(f"{cell}: no arc {pin_in} to {pin_out}")
    rise = table(timing, "cell_rise")
    transition = table(timing, "rise_transition")
    delays = [lookup(rise, slew, load) for load in loads]
    slope = (delays[-1] - delays[0]) / (loads[-1] - loads[0])
    intercept = delays[0] - slope * loads[0]
    cap_match = re.search(r"pin\s*\(\s*" + pin_in + r"\s*\)", group)
    cap = float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", block(group, cap_match.start())).group(1))
    slews = [lookup(transition, slew, load) for load in loads]
    return intercept, slope, cap, slews


def budget(models, core_width, core_height, columns, rows, ohm_per_um, ff_per_um, quad_span):
    """Insertion of the designed tree level by level, with Elmore delays of its wires."""
    def cell(name, load):
        intercept, slope = models[name][0], models[name][1]
        return intercept + slope * load

    def wire(length, load):
        resistance = ohm_per_um * length / 1000.0
        capacitance = ff_per_um * length
        return resistance * (capacitance / 2.0 + load)

    trunk = "BUFx16f_ASAP7_75t_SL"
    pin_in = models[trunk][2]
    levels = [("pin buffer", trunk, core_height / 2.0, 1)]
    width, height = core_width, core_height
    splits_x, splits_y = columns, rows
    while splits_x > 1 or splits_y > 1:
        if 1 < splits_x <= quad_span and 1 < splits_y <= quad_span:
            width /= 2.0
            height /= 2.0
            splits_x //= 2
            splits_y //= 2
            levels.append(("trunk, four-way split", trunk, (width, height), 4))
        elif (width >= height and splits_x > 1) or splits_y == 1:
            width /= 2.0
            splits_x //= 2
            levels.append(("trunk, x split", trunk, width / 2.0, 2))
        else:
            height /= 2.0
            splits_y //= 2
            levels.append(("trunk, y split", trunk, height / 2.0, 2))
    rows_out = []
    total = 0.0
    for name, master, branch, fanout in levels:
        if fanout == 4:
            # an h: a bar across the box's width with a leg up and down at each end
            bar, leg = branch[0] / 2.0, branch[1] / 2.0
            load = ff_per_um * (2.0 * bar + 4.0 * leg) + 4 * pin_in
            delay = cell(master, load)
            flight = wire(bar, 2.0 * (ff_per_um * leg + pin_in)) + wire(leg, pin_in)
            branch = bar + leg
        else:
            load = fanout * (ff_per_um * branch + pin_in)
            delay = cell(master, load)
            flight = wire(branch, pin_in)
        total += delay + flight
        rows_out.append((name, master, branch, load, delay, flight, total))
    region = width + height
    tap_load = ff_per_um * 2.0 * region + 16 * models["ICGx4_ASAP7_75t_SL"][2]
    delay = cell("BUFx16f_ASAP7_75t_SL", tap_load)
    flight = wire(region / 2.0, 16 * models["ICGx4_ASAP7_75t_SL"][2] / 2.0)
    total += delay + flight
    rows_out.append(("tap (16 gates)", "BUFx16f_ASAP7_75t_SL", region / 2.0, tap_load, delay, flight, total))
    gate_load = ff_per_um * 40.0 + 4 * models["BUFx12f_ASAP7_75t_SL"][2]
    delay = cell("ICGx4_ASAP7_75t_SL", gate_load)
    flight = wire(20.0, 2 * models["BUFx12f_ASAP7_75t_SL"][2])
    total += delay + flight
    rows_out.append(("clock gate (4 leaves)", "ICGx4_ASAP7_75t_SL", 20.0, gate_load, delay, flight, total))
    leaf_load = ff_per_um * 60.0 + 32 * 0.46
    delay = cell("BUFx12f_ASAP7_75t_SL", leaf_load)
    flight = wire(15.0, 16 * 0.46)
    total += delay + flight
    rows_out.append(("leaf (32 registers)", "BUFx12f_ASAP7_75t_SL", 15.0, leaf_load, delay, flight, total))
    return rows_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--slew", type=float, default=30.0, help="input slew in ps")
    parser.add_argument("--tcl", action="store_true", help="print a Tcl dict for the tree builder")
    parser.add_argument("--budget", action="store_true", help="print the insertion budget by level")
    parser.add_argument("--columns", type=int, default=int(os.environ.get("PBCH_TREE_COLUMNS", 16)))
    parser.add_argument("--rows", type=int, default=int(os.environ.get("PBCH_TREE_ROWS", 8)))
    parser.add_argument("--quad-span", type=int, default=int(os.environ.get("PBCH_TREE_QUAD_SPAN", 4)),
                        help="boxes of at most this many regions a side split four ways, as in flow/clock_tree.tcl")
    args = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    invbuf = read(os.path.join(platform, f"asap7sc7p5t_INVBUF_SLVT_{args.corner}_nldm_220122.lib.gz"))
    seq = read(os.path.join(platform, f"asap7sc7p5t_SEQ_SLVT_{args.corner}_nldm_220123.lib"))
    loads = [10.0, 40.0]
    rows = []
    for name in BUFFERS:
        rows.append((name + "_ASAP7_75t_SL",) + model(invbuf, name + "_ASAP7_75t_SL", "A", "Y", args.slew, loads))
    for name in GATES:
        rows.append((name + "_ASAP7_75t_SL",) + model(seq, name + "_ASAP7_75t_SL", "CLK", "GCLK", args.slew, loads))
    if args.budget:
        models = {cell: (intercept, slope, cap) for cell, intercept, slope, cap, _ in rows}
        print(f"{'level':24} {'cell':22} {'wire um':>8} {'load fF':>8} {'cell ps':>8} {'wire ps':>8} {'total ps':>9}")
        levels = budget(models, 346.68, 168.48, args.columns, args.rows, 19.3, 0.172, args.quad_span)
        for name, master, branch, load, delay, flight, total in levels:
            print(f"{name:24} {master:22} {branch:8.1f} {load:8.1f} {delay:8.1f} {flight:8.1f} {total:9.1f}")
        return 0
    if args.tcl:
        entries = []
        for cell, intercept, slope, cap, slews in rows:
            slew_slope = (slews[1] - slews[0]) / (loads[1] - loads[0])
            slew_intercept = slews[0] - slew_slope * loads[0]
            entries.append(f"{cell} {{{intercept:.3f} {slope:.4f} {cap:.3f} {slew_intercept:.3f} {slew_slope:.4f}}}")
        print(" ".join(entries))
        return 0
    print(f"{'cell':24} {'delay at 0 fF':>14} {'ps per fF':>10} {'input fF':>9} {'slew 10/40 fF':>14}")
    for cell, intercept, slope, cap, slews in rows:
        print(f"{cell:24} {intercept:14.1f} {slope:10.3f} {cap:9.2f} {slews[0]:7.1f}{slews[1]:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
