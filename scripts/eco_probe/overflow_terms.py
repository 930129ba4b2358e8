#!/usr/bin/env python3
"""Nets of revision A's final netlist that could stand in for the overflow terms of late change 1.

A net equal to a word's overflow, an AND pair of nets that forms it, or the complement of every sum
bit would let one AO21, OR2 or OAI21 a bit saturate the word without an overflow gate of its own.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import eco_patch_netlist as nl
import eco_saturation_edits as edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="revision A's final netlist (write_verilog of 6_final.odb)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--patterns", type=int, default=4096)
    args = parser.parse_args()

    cells = nl.read_liberty(nl.library_files(args.platform))
    netlist = nl.Netlist(args.netlist, cells)
    functions = {name: nl.compile_cell(cell) for name, cell in cells.items() if cell.kind in ("comb", "tie")}
    simulator = nl.Simulator(netlist, functions, args.patterns, 11)
    values = simulator.run()
    mask = simulator.mask

    def value(net):
        return values[net] if net in values else simulator.source_value(net)

    by_value = collections.defaultdict(list)
    for net, bits in values.items():
        by_value[bits].append(net)

    def cone_nets(net):
        found = set()
        for name in edits.cone_cells(netlist, net):
            found.update(netlist.insts[name].values())
        return found

    # the words as the edits find them
    leaf_root = {}
    for leaf in range(edits.LEAVES):
        for side, output in enumerate(edits.OUTPUTS):
            for bit in range(edits.WIDTH):
                flop = edits.register(netlist, f"u_dec.cand_metric[{24 * leaf + 12 * side + bit}]")
                leaf_root[leaf, output, bit] = edits.root_of(netlist, netlist.insts[flop]["D"])[0]
    roots = {net: (leaf, bit) for (leaf, output, bit), net in leaf_root.items()}
    metric_flop = {}
    for name in netlist.insts:
        if re.fullmatch(r"u_dec\.metric\[\d+\]\[\d+\]", nl.register_key(name)):
            found = edits.reached(netlist, netlist.insts[name]["QN"], roots)
            leaf = {item[0] for item in found}.pop()
            metric_flop[leaf, min(item[1] for item in found)] = name

    words = []
    for leaf in range(edits.LEAVES):
        top = value(netlist.insts[metric_flop[leaf, 11]]["QN"]) ^ mask
        for output in edits.OUTPUTS:
            sums = [leaf_root[leaf, output, bit] for bit in range(edits.WIDTH)]
            over = top & ~value(sums[11]) & mask
            words.append((f"leaf {leaf} {output}", sums, over, [metric_flop[leaf, 11]]))
    start = value(netlist.insts[edits.register(netlist, "u_dec.start_q")]["QN"]) ^ mask
    frozen = value(netlist.insts[edits.register(netlist, "u_dec.u_seq.leaf_first_frozen")]["QN"]) ^ mask
    penalty = value(netlist.insts[edits.register(netlist, "u_dec.penalty_add")]["QN"]) ^ mask
    taken = ~start & (frozen | penalty) & mask
    for leaf in range(edits.LEAVES):
        flops = [metric_flop[leaf, bit] for bit in range(edits.WIDTH)]
        sums = [netlist.insts[flop]["D"] for flop in flops]
        top = value(netlist.insts[flops[11]]["QN"]) ^ mask
        over = taken & top & ~value(sums[11]) & mask
        words.append((f"metric {leaf}", sums, over, flops))

    print(f"overflow_terms: {len(values)} nets simulated on {args.patterns} patterns")
    print(f"{'word':14} {'overflow':>9} {'equal':>6} {'inverse':>8} {'sum bits with an inverse':>25} {'covering nets':>14} {'pairs':>6}")
    usable = 0
    for name, sums, over, flops in words:
        if over == 0:
            sys.exit(f"overflow_terms: {name} never overflows on these patterns")
        equal = len(by_value.get(over, []))
        inverse = len(by_value.get(over ^ mask, []))
        inverted_bits = sum(1 for net in sums if by_value.get(value(net) ^ mask))
        nets = set()
        for net in sums:
            nets |= cone_nets(net)
        nets |= {netlist.insts[flop]["QN"] for flop in flops}
        cover = [net for net in nets if net in values and over & ~values[net] == 0 and values[net] != mask]
        pairs = sum(1 for i, a in enumerate(cover) for b in cover[i + 1:] if values[a] & values[b] == over)
        if equal or pairs or inverted_bits == edits.WIDTH:
            usable += 1
        print(f"{name:14} {bin(over).count('1'):9} {equal:6} {inverse:8} {inverted_bits:25} {len(cover):14} {pairs:6}")
    print(f"overflow_terms: {usable} of {len(words)} words have a net or pair that would save their overflow gate")


if __name__ == "__main__":
    main()
