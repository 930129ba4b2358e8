#!/usr/bin/env python3
"""Scan shift simulation of the stitched gate-level netlist in Icarus Verilog.

Every chain of the chain description is shifted with scan_en high and its own
pseudo-random pattern. A chain passes when its scan_out shows the pattern
delayed by exactly the described length, inverted when the length is odd
(every SDFH stage inverts), with no X or Z once the chain has been flushed.
"""
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ("R", "L", "SL")
BASE_PERIOD_NS = 10
CLOCK_TO_Q_NS = 0.1


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# chain description
def read_chains(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        fail(f"cannot read the chain description: {error}")
    except ValueError as error:
        fail(f"{path} is not valid JSON: {error}")
    chains = data.get("chains") if isinstance(data, dict) else None
    if not isinstance(chains, list) or not chains:
        fail(f"{path} has no chains")
    seen = set()
    for chain in chains:
        for key, kind in (("index", int), ("clock", str), ("scan_in", str), ("scan_out", str), ("length", int)):
            if not isinstance(chain.get(key), kind):
                fail(f"{path}: a chain has no valid '{key}': {str(chain)[:120]}")
        if chain["index"] in seen:
            fail(f"{path}: chain {chain['index']} is described twice")
        seen.add(chain["index"])
        if chain["length"] < 1:
            fail(f"{path}: chain {chain['index']} has length {chain['length']}")
        if "flops" in chain and len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['index']} has length {chain['length']} but lists "
                 f"{len(chain['flops'])} flops")
    return sorted(chains, key=lambda chain: chain["index"])


# netlist
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Netlist:
    def __init__(self):
        self.text = ""
        self.top = None
        self.modules = set()
        self.ports = {}
        self.statements = []
        self.instances = []
        self.assigns = []


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    netlist = Netlist()
    netlist.text = text
    tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)
              if not m.group(0).startswith(("//", "/*"))]
    position = 0
    module = None
    while position < len(tokens):
        start = position
        if tokens[position][0] == "endmodule":
            position += 1
            netlist.statements.append(("end", tokens[start][1], tokens[start][2], None))
            module = None
            continue
        depth = 0
        while position < len(tokens):
            token = tokens[position][0]
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == ";" and depth == 0:
                break
            position += 1
        if position == len(tokens):
            fail(f"{path}: unterminated statement at offset {tokens[start][1]}")
        words = [token for token, _, _ in tokens[start:position + 1]]
        span = (tokens[start][1], tokens[position][2])
        position += 1
        kind = words[0]
        if kind == "module":
            module = words[1]
            netlist.modules.add(module)
            netlist.statements.append(("module", *span, None))
            continue
        if module != top:
            netlist.statements.append(("other", *span, None))
            continue
        if kind in ("input", "output", "inout"):
            declare_ports(netlist, words, path)
            netlist.statements.append(("port", *span, None))
        elif kind in ("wire", "reg", "supply0", "supply1"):
            netlist.statements.append(("wire", *span, None))
        elif kind == "assign":
            equals = words.index("=")
            netlist.assigns.append((net_refs(words[1:equals], path), net_refs(words[equals + 1:-1], path)))
            netlist.statements.append(("assign", *span, None))
        else:
            netlist.instances.append(instance(words, path))
            netlist.statements.append(("instance", *span, len(netlist.instances) - 1))
    if module is not None:
        fail(f"{path}: module {module} has no endmodule")
    if top not in netlist.modules:
        fail(f"{path} has no module {top}")
    if not netlist.instances:
        fail(f"{path}: {top} has no cells")
    if any(direction == "inout" for direction, _, _ in netlist.ports.values()):
        fail(f"{path}: inout ports (supply pins?) are not driven by this bench")
    return netlist


def declare_ports(netlist, words, path):
    direction = words[0]
    rest = words[1:-1]
    msb = lsb = None
    if rest and rest[0] == "wire":
        rest = rest[1:]
    if rest and rest[0] == "[":
        if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
            fail(f"{path}: cannot read the port declaration {' '.join(words)}")
        msb, lsb = int(rest[1]), int(rest[3])
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            fail(f"{path}: cannot read the port declaration {' '.join(words)}")
        width = abs(msb - lsb) + 1 if msb is not None else 1
        netlist.ports[name] = (direction, width, min(msb, lsb) if msb is not None else 0)


def net_refs(words, path):
    nets = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in "{},":
            index += 1
            continue
        if re.fullmatch(r"\d+'.*|\d+", word):
            nets.append(None)
            index += 1
            continue
        if not (word.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*", word)):
            fail(f"{path}: cannot read the connection {' '.join(words)}")
        if words[index + 1:index + 2] == ["["]:
            if words[index + 3:index + 4] != ["]"]:
                fail(f"{path}: part selects are not read: {' '.join(words)}")
            nets.append(f"{word}[{words[index + 2]}]")
            index += 4
        else:
            nets.append(word)
            index += 1
    return nets


def instance(words, path):
    if len(words) < 4 or words[2] != "(" or words[-2] != ")":
        fail(f"{path}: cannot read the statement {' '.join(words[:12])}")
    master, name = words[0], words[1]
    pins = {}
    inner = words[3:-2]
    index = 0
    while index < len(inner):
        if inner[index] == ",":
            index += 1
            continue
        if inner[index] != "." or inner[index + 2] != "(":
            fail(f"{path}: {name} has a connection that is not by name")
        depth = 0
        end = index + 2
        while True:
            if inner[end] == "(":
                depth += 1
            elif inner[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[inner[index + 1]] = net_refs(inner[index + 3:end], path)
        index = end + 1
    return {"master": master, "name": name, "pins": pins}


# Cells that feed only D pins, clock-gate enables or macro inputs are left out. With
# scan_en high none of them can change a flop, and a net they would have driven reads
# Z, which can turn a pass into a failure but never the reverse.
def prune(netlist, outputs, macros, path):
    drivers = {}
    for number, cell in enumerate(netlist.instances):
        for pin in outputs.get(cell["master"], ()):
            for net in cell["pins"].get(pin, []):
                if net is not None:
                    drivers[net] = ("cell", number)
    for targets, sources in netlist.assigns:
        for target, source in zip(reversed(targets), reversed(sources)):
            if target is not None:
                drivers[target] = ("assign", [source] if source else [])

    def followed(cell):
        master = cell["master"]
        if master.startswith("SDF"):
            return ("SI", "SE", "CLK")
        if master.startswith("ICG"):
            return ("CLK", "SE")
        if master.startswith(("DFF", "DHL", "DLL")):
            return ("CLK",)
        if master in macros:
            return ()
        return [pin for pin in cell["pins"] if pin not in outputs.get(master, ())]

    kept = set()
    pending = []
    for number, cell in enumerate(netlist.instances):
        if cell["master"].startswith(("SDF", "ICG", "DFF", "DHL", "DLL")):
            kept.add(number)
            for pin in followed(cell):
                pending += cell["pins"].get(pin, [])
    for name, (direction, width, lsb) in netlist.ports.items():
        if direction == "output":
            pending += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(lsb, lsb + width)]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        if driver[0] == "assign":
            pending += driver[1]
            continue
        number = driver[1]
        if number in kept:
            continue
        kept.add(number)
        cell = netlist.instances[number]
        for pin in followed(cell):
            pending += cell["pins"].get(pin, [])

    with open(path, "w") as handle:
        for kind, start, end, number in netlist.statements:
            if kind == "instance" and number not in kept:
                continue
            handle.write(netlist.text[start:end] + "\n")
    return len(kept)


# run-time copy of the kit models
def prepare_cells(flow_home, out):
    source = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    text = []
    for name in KIT_FILES:
        path = os.path.join(source, name)
        try:
            with open(path) as handle:
                text.append(handle.read())
        except OSError as error:
            fail(f"cannot read the kit model: {error}")
    text = "\n".join(text)

    # Icarus refuses an ifnone on an edge path (DFFASRHQNx1). The paths carry zero
    # delay, so those lines are dropped.
    text = re.sub(r"^\s*ifnone\s*\(\s*(posedge|negedge)\b.*\n", "", text, flags=re.M)

    # the gates that only form timing-check conditions double the events of a
    # flop, and the checks are not simulated, so they are dropped
    def strip_timing_gates(match):
        gates = match.group(2)
        if re.search(r"^(?!\s*$)(?!\s*(and|or|not)\s*\()", gates, re.M):
            fail("the kit sequential models changed: unexpected lines among the timing gates")
        return match.group(1)

    text, count = re.subn(r"(// Additional timing gates\n)(.*?)(?=^\s*specify\b)", strip_timing_gates, text,
                          flags=re.M | re.S)
    if count < 10:
        fail(f"the kit sequential models changed: timing gates found in {count} cells only")

    # flop and latch outputs get a small clock-to-output delay, so that a launching
    # flop on a shallow clock branch never races a capturing flop on a deeper one
    # in this zero-delay simulation
    text, count = re.subn(r"^(\s*)buf\s*\((QN?), (int_fwire_IQN?)\);",
                          rf"\1buf #({CLOCK_TO_Q_NS}) (\2, \3);", text, flags=re.M)
    if count < 20:
        fail(f"the kit sequential models changed: only {count} flop outputs found")

    os.makedirs(out, exist_ok=True)
    files = []
    outputs = {}
    for flavour in FLAVOURS:
        renamed = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
        path = os.path.join(out, f"asap7_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(renamed)
        files.append(path)
        outputs.update(output_pins(renamed))
    return files, outputs


def macro_models(directory):
    if not os.path.isdir(directory):
        fail(f"no macro models in {directory}")
    files = sorted(os.path.join(directory, name) for name in os.listdir(directory) if name.endswith((".sv", ".v")))
    outputs = {}
    for path in files:
        with open(path) as handle:
            outputs.update(output_pins(handle.read()))
    return files, outputs


def output_pins(text):
    pins = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
        names = set()
        for declaration in re.findall(r"\boutput\b([^;)]*)", match.group(2)):
            declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration)
            names |= {name for name in re.findall(r"[A-Za-z_]\w*", declaration)}
        pins[match.group(1)] = names
    return pins


def port_bit(ports, reference, direction):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", reference)
    if not match or match.group(1) not in ports:
        fail(f"'{reference}' is not a port of the netlist")
    name, bit = match.group(1), match.group(2)
    port_direction, width, lsb = ports[name]
    if port_direction != direction:
        fail(f"'{reference}' is an {port_direction}, not an {direction}")
    if bit is None and width != 1:
        fail(f"'{reference}' names a {width}-bit port without a bit")
    if bit is not None and not lsb <= int(bit) < lsb + width:
        fail(f"'{reference}' is outside the port")
    return reference


# bench
def write_bench(path, top, ports, clocks, chains, cycles, pattern_files):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    idle = {"scan_en": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1"}
    for name, (direction, width, lsb) in ports.items():
        size = f"[{lsb + width - 1}:{lsb}] " if width > 1 else ""
        if direction == "input":
            value = idle.get(name, "'0")
            lines.append(f"  logic {size}{name} = {value};")
        else:
            lines.append(f"  wire {size}{name};")
    lines.append("  int done = 0;")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {top} dut (\n    {connections}\n  );")

    for number, clock in enumerate(clocks):
        members = [chain for chain in chains if chain["clock"] == clock]
        half = BASE_PERIOD_NS * (number + 1) / 2
        samples = ", ".join(chain["scan_out"] for chain in members)
        lines += [
            "",
            f"  logic [{len(members) - 1}:0] pattern_{number} [0:{cycles - 1}];",
            "",
            f"  initial begin : shift_{number}",
            f'    $readmemb("{pattern_files[clock]}", pattern_{number});',
            f"    for (int n = 0; n < {cycles}; n++) begin",
            f'      $display("{clock} %0d {"%b" * len(members)}", n, {samples});',
        ]
        for bit, chain in enumerate(members):
            lines.append(f"      {chain['scan_in']} = pattern_{number}[n][{bit}];")
        lines += [
            f"      #{half} {clock} = 1'b1;",
            f"      #{half} {clock} = 1'b0;",
            "    end",
            "    done++;",
            "  end",
        ]

    outputs = [name for name, (direction, _, _) in ports.items() if direction == "output"]
    lines += [
        "",
        "  initial begin",
        f"    wait (done == {len(clocks)});",
        "    #1;",
    ]
    for name in outputs:
        lines.append(f'    $display("output {name} %b", {name});')
    lines += ['    $display("end");', "    $finish(0);", "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        fail(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {timeout} s, see {log}")
    with open(log) as handle:
        return status, handle.read().splitlines(), time.time() - start


# comparison
def judge(chain, observed, pattern):
    length = chain["length"]
    invert = length % 2
    expected = pattern if not invert else pattern.translate(str.maketrans("01", "10"))
    first_mismatch = None
    first_unknown = None
    for n in range(length, len(observed)):
        if observed[n] in "xz" and first_unknown is None:
            first_unknown = n
        if observed[n] != expected[n - length] and first_mismatch is None:
            first_mismatch = n
    note = ""
    if first_mismatch is not None:
        note = fit(observed, pattern)
        if first_unknown is not None:
            note = f"X or Z from cycle {first_unknown}" + (f", {note}" if note else "")
    return first_mismatch, note


def fit(observed, pattern):
    inverted = pattern.translate(str.maketrans("01", "10"))
    cycles = len(observed)
    for delay in range(0, cycles - 16):
        tail = observed[delay:]
        if tail == pattern[:cycles - delay]:
            return f"shifts as {delay} stages, true"
        if tail == inverted[:cycles - delay]:
            return f"shifts as {delay} stages, inverted"
    return "matches no shift of the pattern"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--top", default="pbch_top")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--macros", default=os.path.join(ROOT, "tb", "macros"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond twice the longest chain")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds for each tool")
    parser.add_argument("--full", action="store_true", help="simulate every cell of the netlist")
    args = parser.parse_args()

    try:
        return check(args)
    except Failure as error:
        print(f"scan shift: FAILED, {error}")
        return 2


def check(args):
    build = os.path.abspath(args.build)
    if os.path.isdir(build):
        shutil.rmtree(build)
    os.makedirs(build)
    chains = read_chains(args.chains)
    netlist = read_netlist(args.netlist, args.top)
    ports = netlist.ports
    cell_files, cell_outputs = prepare_cells(args.flow_home, os.path.join(build, "cells"))
    macro_files, macro_outputs = macro_models(args.macros)
    models = set(cell_outputs) | set(macro_outputs)
    masters = {cell["master"] for cell in netlist.instances}
    unknown = sorted(masters - models - netlist.modules)
    if unknown:
        fail(f"no simulation model for {len(unknown)} masters: {', '.join(unknown[:10])}")
    for shadowed in sorted(netlist.modules & models):
        fail(f"the netlist defines {shadowed}, which is also a model")

    # clocks in order of first use, each slower than the one before, so that a flop on the
    # wrong clock shifts at the wrong rate
    clocks = []
    for chain in chains:
        port_bit(ports, chain["clock"], "input")
        if ports[chain["clock"]][1] != 1:
            fail(f"clock {chain['clock']} is not a one-bit port")
        port_bit(ports, chain["scan_in"], "input")
        port_bit(ports, chain["scan_out"], "output")
        if chain["clock"] not in clocks:
            clocks.append(chain["clock"])
    for key in ("scan_in", "scan_out"):
        names = [chain[key] for chain in chains]
        if len(set(names)) != len(names):
            fail(f"two chains share a {key} port")

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + args.margin
    generator = random.Random(args.seed)
    patterns = {chain["index"]: "".join(generator.choice("01") for _ in range(cycles)) for chain in chains}
    pattern_files = {}
    for clock in clocks:
        members = [chain for chain in chains if chain["clock"] == clock]
        path = os.path.join(build, f"pattern_{clock}.mem")
        with open(path, "w") as handle:
            for n in range(cycles):
                handle.write("".join(patterns[chain["index"]][n] for chain in reversed(members)) + "\n")
        pattern_files[clock] = path

    bench = os.path.join(build, "scan_shift_tb.sv")
    write_bench(bench, args.top, ports, clocks, chains, cycles, pattern_files)
    print(f"scan shift: {os.path.abspath(args.netlist)}, {len(chains)} chains, longest {longest}, "
          f"{cycles} cycles on each of {', '.join(clocks)}")

    simulated = os.path.abspath(args.netlist)
    if not args.full:
        if len(netlist.modules) != 1:
            fail("the netlist is not flat, run with --full")
        simulated = os.path.join(build, "scan_cone.v")
        count = prune(netlist, {**cell_outputs, **macro_outputs}, set(macro_outputs), simulated)
        print(f"simulated {count} of {len(netlist.instances)} cells, those that reach a scan, clock or "
              f"scan enable pin or an output")

    image = os.path.join(build, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, simulated] \
        + macro_files + cell_files
    status, lines, compile_seconds = run(compile_command, os.path.join(build, "compile.log"), args.timeout)
    if status != 0 or lines:
        for line in lines[:20]:
            print(f"  {line}")
        fail(f"iverilog exited with {status} and printed {len(lines)} lines, see {build}/compile.log")

    status, lines, simulate_seconds = run(["vvp", "-n", image], os.path.join(build, "simulate.log"), args.timeout)
    observed = {clock: [] for clock in clocks}
    widths = {clock: sum(chain["clock"] == clock for chain in chains) for clock in clocks}
    final = {}
    finished = False
    unparsed = []
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] in observed and fields[1].isdigit():
            if int(fields[1]) != len(observed[fields[0]]) or len(fields[2]) != widths[fields[0]]:
                unparsed.append(line)
                continue
            observed[fields[0]].append(fields[2])
        elif len(fields) == 3 and fields[0] == "output":
            final[fields[1]] = fields[2]
        elif line == "end":
            finished = True
        else:
            unparsed.append(line)
    if status != 0 or unparsed or not finished:
        for line in unparsed[:20]:
            print(f"  {line}")
        fail(f"vvp exited with {status}, {len(unparsed)} unparsed lines, "
             f"{'finished' if finished else 'did not finish'}, see {build}/simulate.log")
    for clock in clocks:
        if len(observed[clock]) != cycles:
            fail(f"{len(observed[clock])} samples on {clock}, {cycles} expected")

    print(f"compile {compile_seconds:.1f} s, simulation {simulate_seconds:.1f} s")
    print()
    print(f"{'chain':>5}  {'clock':<9} {'length':>6}  {'first mismatch':>14}  result")
    failed = 0
    for chain in chains:
        members = [c for c in chains if c["clock"] == chain["clock"]]
        position = members.index(chain)
        samples = "".join(sample[position] for sample in observed[chain["clock"]])
        first_mismatch, note = judge(chain, samples, patterns[chain["index"]])
        verdict = "PASS" if first_mismatch is None else "FAIL"
        failed += first_mismatch is not None
        mismatch = "-" if first_mismatch is None else str(first_mismatch)
        print(f"{chain['index']:>5}  {chain['clock']:<9} {chain['length']:>6}  {mismatch:>14}  {verdict}"
              + (f" ({note})" if note else ""))

    unknown_outputs = [f"{name}={value}" for name, value in final.items() if re.search(r"[xz]", value)]
    outputs = [name for name, (direction, _, _) in ports.items() if direction == "output"]
    if sorted(final) != sorted(outputs):
        fail("the bench did not report every output")
    print()
    if unknown_outputs:
        print(f"outputs after the flush: X or Z on {len(unknown_outputs)} of {len(outputs)} ports: "
              + ", ".join(unknown_outputs)[:600])
    else:
        print(f"outputs after the flush: all {len(outputs)} ports are 0 or 1")

    if failed or unknown_outputs:
        print(f"scan shift: FAILED, {failed} of {len(chains)} chains"
              + (", unknown outputs" if unknown_outputs else ""))
        return 1
    print(f"scan shift: PASSED, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
