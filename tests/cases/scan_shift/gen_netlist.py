#!/usr/bin/env python3
"""Small flat ASAP7 netlists of pbch_top with stitched scan chains, laid out as
OpenROAD's write_verilog lays them out, and their chain description, for the
scan shift simulation. Besides good.v, each other netlist breaks one thing.
"""
import argparse
import json
import os
import random
import re

FLAVOURS = ("L", "R", "SL")
LOGIC = [
    ("NAND2x1", ("A", "B")),
    ("NOR2x1", ("A", "B")),
    ("AND2x2", ("A", "B")),
    ("OR2x2", ("A", "B")),
    ("XOR2x1", ("A", "B")),
    ("XNOR2x1", ("A", "B")),
    ("AO21x1", ("A1", "A2", "B")),
    ("OAI21xp5", ("A1", "A2", "B")),
    ("AOI22x1", ("A1", "A2", "B1", "B2")),
    ("MAJx2", ("A", "B", "C")),
    ("INVx1", ("A",)),
    ("BUFx2", ("A",)),
]
BLOCKS = {
    "clk": ["u_ingest", "u_corr", "u_chest", "u_rr", "u_array", "u_dec", "u_crc", "u_res", "u_ctrl"],
    "ring_clk": ["u_ring"],
}
REGISTERS = ["state", "count", "addr", "acc", "result_low", "metric", "bank", "tag", "score", "sum"]
MACROS = [
    ("fakeram_256x64", 8, 64, "u_ingest.u_bank0.u_macro"),
    ("fakeram7_128x64", 7, 64, "u_chest.u_llr.u_macro"),
    ("fakeram7_64x256", 6, 256, "u_array.u_group0.u_macro"),
]
PORTS = [
    ("input", 1, "clk"),
    ("input", 1, "rst_n"),
    ("input", 64, "tone_tdata"),
    ("input", 1, "tone_tvalid"),
    ("input", 1, "tone_tlast"),
    ("output", 1, "tone_tready"),
    ("output", 64, "res_data"),
    ("output", 1, "res_valid"),
    ("input", 1, "res_ready"),
    ("input", 1, "ring_clk"),
    ("input", 1, "ring_rst_n"),
    ("input", 1, "ring_si"),
    ("input", 1, "ring_shift"),
    ("input", 1, "ring_capture"),
    ("input", 1, "ring_update"),
    ("output", 1, "ring_so"),
    ("input", 1, "scan_en"),
    ("input", 16, "scan_in"),
    ("output", 16, "scan_out"),
]


def escaped(name):
    return "\\" + name + " "


class Netlist:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.cells = []
        self.assigns = []
        self.wires = []
        self.serial = 0

    def net(self, name=None):
        if name is None:
            self.serial += 1
            name = f"_{self.serial:05d}_"
        self.wires.append(name)
        return name

    def cell(self, master, pins, name=None):
        if name is None:
            self.serial += 1
            name = f"_{self.serial:05d}_"
        entry = {"master": master, "name": name, "pins": dict(pins)}
        self.cells.append(entry)
        return entry

    def flavour(self, base):
        return f"{base}_ASAP7_75t_{self.random.choice(FLAVOURS)}"


def build(chain_lengths, extra_logic, seed):
    netlist = Netlist(seed)
    pick = netlist.random

    # port buffers
    inputs = []
    buffer_index = 0
    for direction, width, name in PORTS:
        if direction != "input" or name in ("clk", "ring_clk", "scan_in", "scan_en"):
            continue
        for bit in range(width):
            buffer_index += 1
            port = f"{name}[{bit}]" if width > 1 else name
            out = netlist.net(f"net{buffer_index}")
            netlist.cell("BUFx2_ASAP7_75t_R", {"A": port, "Y": out}, f"input{buffer_index}")
            inputs.append(out)
    buffer_index += 1
    scan_enable = netlist.net(f"net{buffer_index}")
    netlist.cell("BUFx4_ASAP7_75t_R", {"A": "scan_en", "Y": scan_enable}, f"input{buffer_index}")

    # clock trees
    leaves = {}
    for clock, count in (("clk", 4), ("ring_clk", 1)):
        root = netlist.net(f"clknet_0_{clock}")
        netlist.cell("BUFx12_ASAP7_75t_L", {"A": clock, "Y": root}, f"clkbuf_0_{clock}")
        leaves[clock] = []
        # leaves sit at different depths, as after clock tree synthesis
        for leaf in range(count):
            branch = root
            for level in range(1, 3 * leaf + 1):
                stage = netlist.net(f"clknet_{level}_{leaf}__leaf_{clock}")
                netlist.cell("BUFx12_ASAP7_75t_L", {"A": branch, "Y": stage}, f"clkbuf_{level}_{leaf}__f_{clock}")
                branch = stage
            net = netlist.net(f"clknet_leaf_{leaf}_{clock}")
            netlist.cell("BUFx12_ASAP7_75t_L", {"A": branch, "Y": net}, f"clkbuf_leaf_{leaf}_{clock}")
            leaves[clock].append(net)

    # scan flops
    flops = []
    chains = []
    used_names = set()
    for index, length in enumerate(chain_lengths):
        clock = "ring_clk" if index == len(chain_lengths) - 1 else "clk"
        chain = []
        for _ in range(length):
            while True:
                block = pick.choice(BLOCKS[clock])
                register = pick.choice(REGISTERS)
                name = f"{block}.{register}[{pick.randrange(64)}]$_DFF_P_"
                if name in used_names:
                    name = f"{block}.u_lane{len(used_names) % 97}.{register}[{pick.randrange(64)}]$_DFF_P_"
                if name not in used_names:
                    used_names.add(name)
                    break
            flop = netlist.cell(f"SDFHx{pick.choice('123')}_ASAP7_75t_{pick.choice(FLAVOURS)}",
                                {"CLK": pick.choice(leaves[clock]), "QN": netlist.net(),
                                 "SE": scan_enable}, escaped(name))
            flop["clock"] = clock
            chain.append(flop)
            flops.append(flop)
        chains.append({"index": index, "clock": clock, "flops": chain})

    # clock gates, tested open by scan_en
    gated = pick.sample([f for f in flops if f["clock"] == "clk"], len(flops) // 4)
    for group in range(3):
        enable = netlist.net()
        gate_out = netlist.net(f"u_chest.gate{group}_gclk")
        netlist.cell(netlist.flavour(pick.choice(["ICGx1", "ICGx2", "ICGx3"])),
                     {"CLK": leaves["clk"][group], "ENA": enable, "SE": scan_enable, "GCLK": gate_out},
                     escaped(f"u_chest.u_gate{group}.u_icg"))
        buffered = netlist.net(f"clknet_leaf_{group}_u_chest.gate{group}_gclk")
        netlist.cell("BUFx12_ASAP7_75t_L", {"A": gate_out, "Y": buffered},
                     f"clkbuf_leaf_{group}_u_chest.gate{group}_gclk")
        for flop in gated[group::3]:
            flop["pins"]["CLK"] = buffered
        netlist.cell(netlist.flavour("NAND2x1"),
                     {"A": pick.choice(flops)["pins"]["QN"], "B": pick.choice(inputs), "Y": enable})

    # macros, with loose outputs feeding the logic
    sources = [f["pins"]["QN"] for f in flops] + inputs
    macro_outputs = []
    for master, address_bits, width, name in MACROS:
        pins = {"clk": leaves["clk"][0]}
        for pin, count in (("addr_in", address_bits), ("wd_in", width)):
            pins[pin] = [pick.choice(sources) for _ in range(count)]
        pins["ce_in"] = pick.choice(sources)
        pins["we_in"] = pick.choice(sources)
        pins["rd_out"] = [netlist.net() for _ in range(width)]
        macro_outputs += pins["rd_out"]
        netlist.cell(master, pins, escaped(name))
    sources += pick.sample(macro_outputs, 32)

    # logic cloud
    for _ in range(extra_logic):
        master, inputs_of = pick.choice(LOGIC)
        out = netlist.net()
        pins = {pin: pick.choice(sources) for pin in inputs_of}
        pins["Y"] = out
        netlist.cell(netlist.flavour(master), pins)
        sources.append(out)
    recent = sources[-max(64, extra_logic):]
    for flop in flops:
        flop["pins"]["D"] = pick.choice(recent)

    # scan links, with repair buffers and inverter pairs
    for chain in chains:
        index = chain["index"]
        buffer_index += 1
        previous = netlist.net(f"net{buffer_index}")
        netlist.cell("BUFx2_ASAP7_75t_R", {"A": f"scan_in[{index}]", "Y": previous}, f"input{buffer_index}")
        for flop in chain["flops"]:
            style = pick.random()
            if style < 0.1:
                repaired = netlist.net()
                netlist.cell(netlist.flavour(pick.choice(["BUFx2", "HB1xp67"])), {"A": previous, "Y": repaired},
                             f"rebuffer{netlist.serial}")
                previous = repaired
            elif style < 0.15:
                middle = netlist.net()
                repaired = netlist.net()
                netlist.cell(netlist.flavour("INVx1"), {"A": previous, "Y": middle})
                netlist.cell(netlist.flavour("INVx2"), {"A": middle, "Y": repaired})
                previous = repaired
            flop["pins"]["SI"] = previous
            previous = flop["pins"]["QN"]
        out = f"scan_out[{index}]"
        if index % 2:
            netlist.cell("BUFx2_ASAP7_75t_R", {"A": previous, "Y": out}, f"scan_out_buffer_{index}")
        else:
            netlist.assigns.append((out, previous))
    for index in range(len(chains), 16):
        netlist.cell("TIELOx1_ASAP7_75t_R", {"L": f"scan_out[{index}]"}, f"scan_tie_out_{index}")

    # functional outputs
    for direction, width, name in PORTS:
        if direction != "output" or name == "scan_out":
            continue
        for bit in range(width):
            port = f"{name}[{bit}]" if width > 1 else name
            domain = "ring_clk" if name == "ring_so" else "clk"
            source = pick.choice([f for f in flops if f["clock"] == domain])["pins"]["QN"]
            if pick.random() < 0.5:
                buffer_index += 1
                netlist.cell("BUFx2_ASAP7_75t_R", {"A": source, "Y": port}, f"output{buffer_index}")
            else:
                netlist.assigns.append((port, source))

    # physical cells
    for row in range(4):
        netlist.cell("TAPCELL_ASAP7_75t_R", {}, f"TAP_TAPCELL_ROW_{row}_{row * 31}")
    return netlist, chains, leaves


def write_netlist(netlist, path):
    header = "module pbch_top (" + ",\n    ".join(name for _, _, name in PORTS) + ");"
    lines = ["// generated by tests/cases/scan_shift/gen_netlist.py", header]
    for direction, width, name in PORTS:
        size = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f" {direction}{size} {name};")
    lines.append("")
    for wire in netlist.wires:
        plain = re.fullmatch(r"[A-Za-z_]\w*", wire)
        lines.append(f" wire {wire if plain else escaped(wire)};")
    lines.append("")

    port_names = {name for _, _, name in PORTS}

    def connection(value):
        if isinstance(value, list):
            return "{" + ", ".join(connection(v) for v in reversed(value)) + "}"
        if value is None:
            return ""
        if re.fullmatch(r"[A-Za-z_]\w*", value):
            return value
        bus = re.fullmatch(r"(\w+)\[\d+\]", value)
        if bus and bus.group(1) in port_names:
            return value
        return escaped(value)

    for cell in netlist.cells:
        pins = [f".{pin}({connection(value)})" for pin, value in sorted(cell["pins"].items())]
        name = cell["name"]
        if not name.startswith("\\") and not re.fullmatch(r"[A-Za-z_]\w*", name):
            name = escaped(name)
        lines.append(f" {cell['master']} {name} (" + ",\n    ".join(pins) + ");")
    for target, source in netlist.assigns:
        lines.append(f" assign {target} = {connection(source)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_chains(chains, path):
    entries = []
    for chain in chains:
        entries.append({
            "index": chain["index"],
            "clock": chain["clock"],
            "scan_in": f"scan_in[{chain['index']}]",
            "scan_out": f"scan_out[{chain['index']}]",
            "length": len(chain["flops"]),
            "flops": [flop["name"].strip()[1:] for flop in chain["flops"]],
        })
    with open(path, "w") as handle:
        json.dump({"chains": entries}, handle, indent=1)
        handle.write("\n")


def scan_out_driver(netlist, index):
    port = f"scan_out[{index}]"
    for number, (target, source) in enumerate(netlist.assigns):
        if target == port:
            return ("assign", number)
    for cell in netlist.cells:
        if cell["pins"].get("Y") == port:
            return ("cell", cell)
    raise SystemExit(f"no driver for {port}")


def drive_scan_out(netlist, index, net):
    kind, where = scan_out_driver(netlist, index)
    if kind == "assign":
        netlist.assigns[where] = (f"scan_out[{index}]", net)
    else:
        where["pins"]["A"] = net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--lengths", default="23,30,17,40,35,28,19,26,33,22,31,18,37,24,29,13",
                        help="chain lengths, the last chain on ring_clk")
    parser.add_argument("--logic", type=int, default=600, help="logic cells besides the flops")
    parser.add_argument("--good-only", action="store_true")
    args = parser.parse_args()
    lengths = [int(x) for x in args.lengths.split(",")]
    os.makedirs(args.out, exist_ok=True)

    netlist, chains, leaves = build(lengths, args.logic, args.seed)
    write_chains(chains, os.path.join(args.out, "chains.json"))
    write_netlist(netlist, os.path.join(args.out, "good.v"))
    if args.good_only:
        return

    # chain 4 loses one link
    netlist, chains, leaves = build(lengths, args.logic, args.seed)
    chains[4]["flops"][len(chains[4]["flops"]) // 2]["pins"]["SI"] = None
    write_netlist(netlist, os.path.join(args.out, "broken_link.v"))

    # the last flop of chain 6 moves onto the end of chain 7
    netlist, chains, leaves = build(lengths, args.logic, args.seed)
    moved = chains[6]["flops"][-1]
    drive_scan_out(netlist, 6, chains[6]["flops"][-2]["pins"]["QN"])
    moved["pins"]["SI"] = chains[7]["flops"][-1]["pins"]["QN"]
    drive_scan_out(netlist, 7, moved["pins"]["QN"])
    write_netlist(netlist, os.path.join(args.out, "moved_flop.v"))

    # chain 9 gains an inverter between two stages
    netlist, chains, leaves = build(lengths, args.logic, args.seed)
    flop = chains[9]["flops"][5]
    inverted = netlist.net()
    netlist.cell("INVx1_ASAP7_75t_R", {"A": flop["pins"]["SI"], "Y": inverted}, "rebuffer_extra")
    flop["pins"]["SI"] = inverted
    write_netlist(netlist, os.path.join(args.out, "extra_inverter.v"))

    # one ring flop sits on the core clock
    netlist, chains, leaves = build(lengths, args.logic, args.seed)
    chains[-1]["flops"][3]["pins"]["CLK"] = leaves["clk"][3]
    write_netlist(netlist, os.path.join(args.out, "ring_flop_on_clk.v"))

    # a master without a model
    netlist, chains, leaves = build(lengths, args.logic, args.seed)
    netlist.cell("DFFHQNV2Xx1_ASAP7_75t_L", {"CLK": leaves["clk"][0], "D": "net1", "QN": netlist.net()})
    write_netlist(netlist, os.path.join(args.out, "unknown_cell.v"))


if __name__ == "__main__":
    main()
