#!/usr/bin/env python3
"""Edits of late change 1 on revision A's final netlist, for scripts/eco_patch.tcl (ECO_EDITS).

The metrics saturate where revision A's netlist already forms them: an OR gate on each leaf
output net, which feeds both the candidate register and the frozen-leaf load of the path
metric, and one on each path-metric register input for the penalty add.

Every reader of a path metric takes bit 11 through a gate of its own path, AO21 of the register's
QN and the normalize term, so that the bit reads as clear once all eight paths have it set. The
normalize gates read the registers' QN directly, and so does the scan chain.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch_netlist as nl

LEAVES = 8
WIDTH = 12
OUTPUTS = ("zero", "one")


def fail(text):
    sys.exit(f"eco_saturation_edits: {text}")


def register(netlist, key):
    found = [name for name in netlist.insts if nl.register_key(name) == key]
    if len(found) != 1:
        fail(f"register {key}: {len(found)} cells match")
    return found[0]


def buffer_like(netlist, name):
    master = nl.base_master(netlist.masters[name])
    return master.startswith("BUF") or master.startswith("HB")


def repeater(netlist, name):
    # "buffer", "inverter" or None
    if name == "$port":
        return None
    cell = netlist.cell(name)
    if cell.kind != "comb" or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    function = cell.functions.get(cell.outputs()[0], "").replace(" ", "").strip("()")
    if function == cell.inputs()[0]:
        return "buffer"
    if function == "!" + cell.inputs()[0]:
        return "inverter"
    return None


def repeated(netlist, name):
    cell = netlist.cell(name)
    return netlist.insts[name][cell.outputs()[0]], repeater(netlist, name) == "inverter"


def scan_load(netlist, name, pin):
    if name == "$port":
        return re.fullmatch(r"scan_out\[\d+\]", pin) is not None
    return netlist.cell(name).kind == "scan_ff" and pin == "SI"


def carries_scan(netlist, net):
    for name, pin in netlist.loads.get(net, []):
        if scan_load(netlist, name, pin):
            return True
        if repeater(netlist, name) and carries_scan(netlist, repeated(netlist, name)[0]):
            return True
    return False


def root_of(netlist, net):
    # back through buffers to the logic that forms the value
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        name, pin = driver
        if not buffer_like(netlist, name):
            return net, driver
        net = netlist.insts[name]["A"]


def reached(netlist, net, targets):
    # forward through logic, stopping at registers
    seen = {net}
    frontier = [net]
    found = set()
    while frontier:
        following = []
        for item in frontier:
            if item in targets:
                found.add(targets[item])
            for name, pin in netlist.loads.get(item, []):
                if name == "$port" or netlist.cell(name).kind != "comb":
                    continue
                for output, target in netlist.insts[name].items():
                    if netlist.cell(name).pins.get(output) == "output" and target not in seen:
                        seen.add(target)
                        following.append(target)
        frontier = following
    return found


def cone_cells(netlist, net):
    # logic behind a net, up to registers
    cells = set()
    seen = {net}
    frontier = [net]
    while frontier:
        following = []
        for item in frontier:
            driver = netlist.driver.get(item)
            if driver is None or netlist.cell(driver[0]).kind != "comb":
                continue
            cells.add(driver[0])
            for pin, source in netlist.insts[driver[0]].items():
                if netlist.cell(driver[0]).pins.get(pin) == "input" and source not in seen:
                    seen.add(source)
                    following.append(source)
        frontier = following
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="revision A's final netlist")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--prefix", default="eco_b_")
    parser.add_argument("--revision", help="the revision's synthesized netlist, to check the edits against on random patterns")
    parser.add_argument("--renames", help="writes the registers of the revision that take a database name")
    parser.add_argument("--leaf-flavour", default="SL")
    parser.add_argument("--penalty-flavour", default="SL")
    args = parser.parse_args()

    cells = nl.read_liberty(nl.library_files(args.platform))
    netlist = nl.Netlist(args.db, cells)
    prefix = args.prefix
    leaf_cell = lambda base: f"{base}_ASAP7_75t_{args.leaf_flavour}"
    penalty_cell = lambda base: f"{base}_ASAP7_75t_{args.penalty_flavour}"

    nets = []
    insts = []
    connects = []

    def new_inst(name, master, pins):
        insts.append((prefix + name, master))
        for pin, net in pins.items():
            connects.append((prefix + name, pin, net))

    def new_net(name):
        nets.append(prefix + name)
        return prefix + name

    # leaf outputs: the candidate register's input, traced back through buffers
    leaf_root = {}
    for leaf in range(LEAVES):
        for side, output in enumerate(OUTPUTS):
            for bit in range(WIDTH):
                index = 24 * leaf + 12 * side + bit
                flop = register(netlist, f"u_dec.cand_metric[{index}]")
                net, driver = root_of(netlist, netlist.insts[flop]["D"])
                expected = f"u_dec.g_leaf[{leaf}].u_leaf.cand_{output}[{bit}]"
                if net != expected:
                    print(f"eco_saturation_edits: {flop} is formed on {net}, not {expected}")
                leaf_root[leaf, output, bit] = (net, driver)

    # path-metric registers: a metric bit reaches the leaf outputs of its own path, from its
    # own bit upwards
    roots = {net: (leaf, bit) for (leaf, output, bit), (net, driver) in leaf_root.items()}
    metric_flop = {}
    for name in netlist.insts:
        if not re.fullmatch(r"u_dec\.metric\[\d+\]\[\d+\]", nl.register_key(name)):
            continue
        found = reached(netlist, netlist.insts[name]["QN"], roots)
        leaves = {leaf for leaf, bit in found}
        if len(leaves) != 1:
            fail(f"{name} reaches the outputs of {len(leaves)} leaves")
        key = (leaves.pop(), min(bit for leaf, bit in found))
        if key in metric_flop:
            fail(f"{name} and {metric_flop[key]} both take leaf {key[0]} bit {key[1]}")
        metric_flop[key] = name
    if len(metric_flop) != LEAVES * WIDTH:
        fail(f"{len(metric_flop)} path-metric registers found, not {LEAVES * WIDTH}")

    def inverted_output(flop):
        return netlist.insts[flop]["QN"]

    # normalize term: bit 11 set on all eight paths, one NOR4 for each half
    qn_top = {leaf: inverted_output(metric_flop[leaf, WIDTH - 1]) for leaf in range(LEAVES)}
    halves = []
    for half in range(2):
        halves.append(new_net(f"normalize{half}"))
        pins = dict(zip("ABCD", (qn_top[leaf] for leaf in range(4 * half, 4 * half + 4))))
        new_inst(f"normalize{half}", leaf_cell("NOR4xp75"), {**pins, "Y": halves[half]})

    # gated bit 11 of each path, for every functional load of the register. a buffer or inverter
    # that also carries the scan chain stays on the register, and its other loads move
    gated = {}
    moved = 0
    for leaf in range(LEAVES):
        flop = metric_flop[leaf, WIDTH - 1]
        gated[leaf] = new_net(f"metric{leaf}_top")
        new_inst(f"metric{leaf}_top", leaf_cell("AO21x2"),
                 {"A1": halves[0], "A2": halves[1], "B": qn_top[leaf], "Y": gated[leaf]})
        true_value = None
        count = 0
        pending = [(qn_top[leaf], False)]
        while pending:
            net, inverted = pending.pop()
            for name, pin in netlist.loads.get(net, []):
                if scan_load(netlist, name, pin):
                    continue
                if name == "$port":
                    fail(f"{flop} drives port {pin}")
                if repeater(netlist, name) and carries_scan(netlist, repeated(netlist, name)[0]):
                    output, flips = repeated(netlist, name)
                    pending.append((output, inverted != flips))
                    continue
                if inverted and true_value is None:
                    true_value = new_net(f"metric{leaf}_top_true")
                    new_inst(f"metric{leaf}_top_true", leaf_cell("INVx2"), {"A": gated[leaf], "Y": true_value})
                connects.append((name, pin, true_value if inverted else gated[leaf]))
                count += 1
        if count == 0:
            fail(f"{flop} has no functional load")
        moved += count
    print(f"eco_saturation_edits: {moved} loads of the metric registers' bit 11 moved to the gated nets")

    # saturated leaf outputs. a penalty is at most 128, so a sum past full scale clears bit 11
    # of a metric that has it set, while the unpenalized output equals the metric
    raw_nets = {}
    for leaf in range(LEAVES):
        for output in OUTPUTS:
            raw = {bit: new_net(f"leaf{leaf}_{output}_raw{bit}") for bit in range(WIDTH)}
            raw_nets.update({(leaf, output, bit): raw[bit] for bit in range(WIDTH)})
            over = new_net(f"leaf{leaf}_{output}_over")
            new_inst(f"leaf{leaf}_{output}_over", leaf_cell("NOR2x2"), {"A": gated[leaf], "B": raw[11], "Y": over})
            for bit in range(WIDTH):
                net, (driver, pin) = leaf_root[leaf, output, bit]
                connects.append((driver, pin, raw[bit]))
                new_inst(f"leaf{leaf}_{output}_sat{bit}", leaf_cell("OR2x2"), {"A": raw[bit], "B": over, "Y": net})

    # path metrics: a frozen-leaf load or a penalty add past full scale clears bit 11 in the same
    # way (a penalty is below 2,048), and the register's own OR saturates the word. the metric
    # update logic therefore reads the unsaturated leaf outputs, which keeps the late overflow
    # term out of it; a load that the candidate registers share keeps the saturated value.
    metric_cone = set()
    for flop in metric_flop.values():
        metric_cone |= cone_cells(netlist, netlist.insts[flop]["D"])
    candidate_cone = set()
    for net, driver in leaf_root.values():
        for name, pin in netlist.loads.get(net, []):
            if netlist.cell(name).kind == "comb" and name not in metric_cone:
                candidate_cone.add(name)
    for index in range(2 * LEAVES * WIDTH):
        flop = register(netlist, f"u_dec.cand_metric[{index}]")
        candidate_cone |= cone_cells(netlist, netlist.insts[flop]["D"]) - {
            driver[0] for net, driver in leaf_root.values()}
    shared = 0
    for (leaf, output, bit), (net, driver) in leaf_root.items():
        for name, pin in netlist.loads.get(net, []):
            if name not in metric_cone:
                continue
            if name in candidate_cone or buffer_like(netlist, name):
                shared += 1
                continue
            connects.append((name, pin, raw_nets[leaf, output, bit]))
    for leaf in range(LEAVES):
        top = metric_flop[leaf, WIDTH - 1]
        cone = cone_cells(netlist, netlist.insts[top]["D"])
        for (root_leaf, output, bit), (net, driver) in leaf_root.items():
            for name, pin in netlist.loads.get(net, []):
                if name in cone and (name in candidate_cone or buffer_like(netlist, name)):
                    fail(f"{top} reads leaf {root_leaf} {output} bit {bit} through {name}, which a candidate register shares")
    print(f"eco_saturation_edits: {sum(1 for c in connects if c[2] in raw_nets.values() and not c[0].startswith(prefix)) - 2 * LEAVES * WIDTH} "
          f"metric update pins moved to the unsaturated outputs, {shared} shared loads left on the saturated ones")
    start = register(netlist, "u_dec.start_q")
    frozen = register(netlist, "u_dec.u_seq.leaf_first_frozen")
    penalty = register(netlist, "u_dec.penalty_add")
    neither = new_net("metric_add_none")
    new_inst("metric_add_none", penalty_cell("NAND2x1"),
             {"A": inverted_output(frozen), "B": inverted_output(penalty), "Y": neither})
    not_taken = new_net("metric_add_not_taken")
    new_inst("metric_add_not_taken", penalty_cell("NAND2x2"),
             {"A": inverted_output(start), "B": neither, "Y": not_taken})
    for leaf in range(LEAVES):
        over = new_net(f"metric{leaf}_over")
        new_inst(f"metric{leaf}_over", penalty_cell("NOR3x2"),
                 {"A": not_taken, "B": gated[leaf], "C": netlist.insts[metric_flop[leaf, WIDTH - 1]]["D"], "Y": over})
        for bit in range(WIDTH):
            flop = metric_flop[leaf, bit]
            saturated = new_net(f"metric{leaf}_sat{bit}")
            new_inst(f"metric{leaf}_sat{bit}", penalty_cell("OR2x2"),
                     {"A": netlist.insts[flop]["D"], "B": over, "Y": saturated})
            connects.append((flop, "D", saturated))

    with open(args.edits, "w") as handle:
        for net in nets:
            handle.write(f"net {{{net}}}\n")
        for name, master in insts:
            handle.write(f"inst {{{name}}} {master}\n")
        for name, pin, net in connects:
            handle.write(f"connect {{{name}}} {pin} {{{net}}}\n")
    print(f"eco_saturation_edits: {len(insts)} cells, {len(nets)} nets, {len(connects)} connections")
    if args.revision:
        check(args, cells, nets, insts, connects)


def check(args, cells, nets, insts, connects):
    # the edited netlist against the revision's at every compared point, on random patterns;
    # scripts/eco_patch.tcl proves the two equal afterwards
    import eco_patch_diff as diff
    functions = {name: nl.compile_cell(cell) for name, cell in cells.items() if cell.kind in ("comb", "tie")}
    revision_netlist = nl.Netlist(args.revision, cells)
    db_netlist = nl.Netlist(args.db, cells)
    renamed = diff.align_registers(diff.Design(revision_netlist, functions, 1), diff.Design(db_netlist, functions, 1))
    if args.renames:
        with open(args.renames, "w") as handle:
            for old_name, new_name in sorted(renamed.items()):
                handle.write(f"{old_name} {new_name}\n")
    for name, master in insts:
        db_netlist.insts[name] = {}
        db_netlist.masters[name] = master
    for name, pin, net in connects:
        db_netlist.insts[name][pin] = net
    diff.rebuild(db_netlist)
    changed = {f"reg:{nl.register_key(name)}" for name, pin, net in connects if pin == "D"}
    wrong = diff.verify(revision_netlist, db_netlist, functions, [], changed, 7)
    if wrong:
        fail(f"the edited netlist differs from the revision at {len(wrong)} points: {', '.join(sorted(wrong)[:10])}")
    print(f"eco_saturation_edits: the edited netlist equals the revision at every compared point on {diff.WIDTH} patterns")


if __name__ == "__main__":
    main()
