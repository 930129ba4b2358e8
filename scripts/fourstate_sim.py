#!/usr/bin/env python3
"""Four-state reset simulation of pbch_top in Icarus Verilog.

Every flop and memory starts at X. Both resets are held for their minimum
lengths with the clocks running and the inputs idle, and every control output
must then be 0 or 1 on every clk cycle of the window that follows. A data bus
counts only while the valid that qualifies it is high.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# from the Tideway-PBCH interface specification (Resets, Quiet cycles, Register ring)
CORE_RESET_CYCLES = 64
RING_RESET_CYCLES = 8
RING_QUIET_EDGES = 4
RING_BITS = 200
BEATS = 576
CONFIG_SETTLE_NS = 200

# res_data follows the AXI4-Stream rule, so it is defined only while res_valid is high
QUALIFIED = {"res_data": "res_valid"}
# scan_out is tied low until the chains are stitched, and a scan output is control
CONTROL_BUSES = {"scan_out"}
IDLE = {"rst_n": "1'b0", "ring_rst_n": "1'b0", "res_ready": "1'b1"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_design(root, rtl):
    try:
        with open(os.path.join(root, "design.json")) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read design.json: {error}")
    files = []
    for name in design["files"]:
        if rtl and name.startswith("rtl/"):
            path = os.path.join(rtl, name[len("rtl/"):])
        else:
            path = os.path.join(root, name)
        if not os.path.isfile(path):
            fail(f"missing source {path}")
        files.append(path)
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    return design, files, periods


def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"module\s+{top}\b.*?\((.*?)\);", text, re.S)
    if not header:
        fail(f"no port list for {top} in {path}")
    body = re.sub(r"/\*.*?\*/|//[^\n]*", "", header.group(1), flags=re.S)
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", body):
        ports.append((direction, name, int(msb) - int(lsb) + 1 if msb else 1))
    if not ports:
        fail(f"no ports parsed from {path}")
    return ports


def classify(ports):
    control = []
    qualified = []
    for direction, name, width in ports:
        if direction != "output":
            continue
        if width == 1 or name in CONTROL_BUSES:
            control.append((name, width))
        elif name in QUALIFIED:
            qualified.append((name, width, QUALIFIED[name]))
        else:
            fail(f"output {name} is neither control nor a qualified data bus")
    for name, width, valid in qualified:
        if (valid, 1) not in control:
            fail(f"{name} is qualified by {valid}, which is not a one-bit output")
    return control, qualified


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


def elaborate(files, design, build, timeout):
    # Icarus 13 cannot read the RTL as written (packed array parameters, genvar-indexed
    # unpacked ports, whole unpacked array copies, enum casts, struct array members), so
    # slang elaborates it, as in synthesis, into plain Verilog without initial values.
    # Note that the elaborated form turns if and case into multiplexers, which pass an
    # X where the RTL would take one branch, so it is the more cautious of the two.
    blackboxes = list(design["macros"]) + ["ICGx1_ASAP7_75t_L"]
    models = sorted(os.path.join(ROOT, "tb", "macros", f"{name}.sv") for name in design["macros"])
    models.append(os.path.join(ROOT, "tests", "unit", "ICGx1_ASAP7_75t_L.sv"))
    for path in models:
        if not os.path.isfile(path):
            fail(f"missing model {path}")
    slang = ["read_slang", "--compat=vcs", "--ignore-assertions", "--keep-hierarchy", "--top", design["top"]]
    for name in blackboxes:
        slang += ["--blackboxed-module", name]
    slang += files + models
    elaborated = os.path.join(build, "elaborated.v")
    script = os.path.join(build, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(" ".join(slang) + "\n")
        handle.write(f"hierarchy -top {design['top']}\n")
        handle.write(f"write_verilog -noattr {elaborated}\n")
    status, lines, seconds = run(["yosys", "-q", "-l", os.path.join(build, "elaborate.log"), "-s", script],
                                 os.path.join(build, "elaborate.out"), timeout)
    if status != 0 or not os.path.isfile(elaborated):
        for line in lines[-15:]:
            print(f"  {line}")
        fail(f"elaboration failed, see {build}/elaborate.log")
    with open(elaborated) as handle:
        if re.search(r"^\s*(initial\b|reg\b[^;]*=)", handle.read(), re.M):
            fail("the elaborated design has initial values")
    return elaborated, models, seconds


def write_bench(path, design, ports, periods, control, qualified, cycles, ssb):
    clk = periods["clk"]
    ring = periods["ring_clk"]
    lines = ["`timescale 1ns/1ps", "module fourstate_tb;"]
    for direction, name, width in ports:
        size = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = IDLE.get(name, "'0")
            lines.append(f"  logic {size}{name} = {value};")
        else:
            lines.append(f"  wire {size}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
    lines += [
        "",
        f"  {design['top']} dut (\n    {connections}\n  );",
        "",
        "  // clocks",
        f"  always #{clk / 2} clk = ~clk;",
        "",
        "  initial begin",
        "    #0.37;",
        f"    forever #{ring / 2} ring_clk = ~ring_clk;",
        "  end",
        "",
        "  // resets, each released after its minimum length and clear of the sampling edge",
        "  initial begin",
        f"    repeat ({CORE_RESET_CYCLES}) @(posedge clk);",
        "    @(negedge clk) #0.1 rst_n = 1'b1;",
        "  end",
        "",
        "  initial begin",
        f"    repeat ({RING_RESET_CYCLES}) @(posedge ring_clk);",
        "    @(negedge ring_clk) #0.1 ring_rst_n = 1'b1;",
        "  end",
        "",
        "  // samples",
        "  int cycle = 0;",
        "",
        "  always @(negedge clk) begin",
    ]
    names = [name for name, _ in control] + [name for name, _, _ in qualified]
    formats = " ".join("%b" for _ in names)
    lines += [
        f'    $display("sample %0d %b%b {formats}", cycle, rst_n, ring_rst_n, {", ".join(names)});',
        "    cycle++;",
        "  end",
        "",
    ]
    if ssb is None:
        lines += [
            "  initial begin",
            "    wait (rst_n && ring_rst_n);",
            f"    repeat ({cycles}) @(negedge clk);",
            "    #0.1;",
            '    $display("end");',
            "    $finish(0);",
            "  end",
        ]
    else:
        lines += ssb_stimulus(ssb, cycles)
    lines += ["", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def ssb_stimulus(ssb, cycles):
    tones, expect = ssb
    return [
        "  // one SSB after the resets",
        f"  logic [63:0] tone_mem [0:{BEATS - 1}];",
        "  logic [63:0] expect_mem [0:7];",
        "  logic [63:0] result;",
        "  logic taken;",
        "  int waited = 0;",
        "",
        "  initial begin",
        f'    $readmemh("{tones}", tone_mem);',
        f'    $readmemh("{expect}", expect_mem);',
        "    wait (rst_n && ring_rst_n);",
        f"    repeat ({RING_QUIET_EDGES}) @(negedge ring_clk);",
        f"    for (int i = 0; i < {RING_BITS}; i++) begin",
        "      @(negedge ring_clk);",
        "      ring_shift = 1'b1;",
        "      ring_si = i < 40 ? expect_mem[5][i] : 1'b0;",
        "    end",
        "    @(negedge ring_clk);",
        "    ring_shift = 1'b0;",
        "    ring_update = 1'b1;",
        "    @(negedge ring_clk);",
        "    ring_update = 1'b0;",
        f"    #{CONFIG_SETTLE_NS};",
        "    @(negedge clk);",
        f"    for (int beat = 0; beat < {BEATS}; beat++) begin",
        "      tone_tdata = tone_mem[beat];",
        f"      tone_tlast = beat == {BEATS - 1};",
        "      tone_tvalid = 1'b1;",
        "      do begin",
        "        taken = tone_tready === 1'b1;",
        "        @(negedge clk);",
        "        waited++;",
        "      end while (!taken && waited < 20000);",
        "    end",
        '    if (!taken) $display("stall");',
        "    tone_tvalid = 1'b0;",
        "    tone_tlast = 1'b0;",
        f"    for (waited = 0; res_valid !== 1'b1 && waited < {cycles}; waited++) @(negedge clk);",
        "    result = res_data;",
        f'    $display("result %h %h", result, {{2\'b00, expect_mem[0][61:0]}});',
        "    repeat (200) @(negedge clk);",
        "    #0.1;",
        '    $display("end");',
        "    $finish(0);",
        "  end",
    ]


def find_case(name):
    package = os.path.join(ROOT, "tests", "cases", "pbch_cases_pkg.sv")
    with open(package) as handle:
        match = re.search(rf"localparam int {re.escape(name)} = (\d+);", handle.read())
    if not match:
        fail(f"no case {name} in {package}")
    return int(match.group(1))


def case_slice(source, index, size, out):
    with open(source) as handle:
        words = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    chunk = words[index * size:(index + 1) * size]
    if len(chunk) != size:
        fail(f"{source} has no case {index}")
    with open(out, "w") as handle:
        handle.write("\n".join(chunk) + "\n")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", help="folder that stands in for rtl/")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fourstate"))
    parser.add_argument("--cycles", type=int, default=200, help="clk cycles checked after both resets")
    parser.add_argument("--ssb", help="a case name of tests/cases, sent once after the resets")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--direct", action="store_true", help="give the sources to Icarus as they are")
    args = parser.parse_args()
    try:
        return check(args)
    except Failure as error:
        print(f"four-state reset: FAILED, {error}")
        return 2


def check(args):
    build = os.path.abspath(args.build)
    if os.path.isdir(build):
        shutil.rmtree(build)
    os.makedirs(build)
    design, files, periods = read_design(ROOT, os.path.abspath(args.rtl) if args.rtl else None)
    top_file = next((path for path in files if os.path.basename(path) == f"{design['top']}.sv"), None)
    if top_file is None:
        fail(f"no {design['top']}.sv among the sources")
    ports = read_ports(top_file, design["top"])
    control, qualified = classify(ports)
    for clock in ("clk", "ring_clk"):
        if clock not in periods:
            fail(f"design.json gives no period for {clock}")

    ssb = None
    if args.ssb:
        index = find_case(args.ssb)
        ssb = (case_slice(os.path.join(ROOT, "tests", "cases", "tones.hex"), index, BEATS,
                          os.path.join(build, "tones.hex")),
               case_slice(os.path.join(ROOT, "tests", "cases", "expect.hex"), index, 8,
                          os.path.join(build, "expect.hex")))

    if args.direct:
        models = [os.path.join(ROOT, "tb", "macros", f"{name}.sv") for name in design["macros"]]
        models.append(os.path.join(ROOT, "tests", "unit", "ICGx1_ASAP7_75t_L.sv"))
        sources, elaborate_seconds = files, 0.0
    else:
        elaborated, models, elaborate_seconds = elaborate(files, design, build, args.timeout)
        sources = [elaborated]
    bench = os.path.join(build, "fourstate_tb.sv")
    window = args.cycles if ssb is None else 20000
    write_bench(bench, design, ports, periods, control, qualified, window, ssb)

    image = os.path.join(build, "fourstate.vvp")
    status, lines, compile_seconds = run(["iverilog", "-g2012", "-gsupported-assertions", "-o", image,
                                          "-s", "fourstate_tb", bench] + sources + models,
                                         os.path.join(build, "compile.log"), args.timeout)
    if status != 0 or lines:
        for line in lines[:20]:
            print(f"  {line}")
        fail(f"iverilog exited with {status} and printed {len(lines)} lines, see {build}/compile.log")
    status, lines, simulate_seconds = run(["vvp", "-n", image], os.path.join(build, "simulate.log"), args.timeout)

    names = [name for name, _ in control] + [name for name, _, _ in qualified]
    widths = dict((name, width) for name, width in control)
    widths.update((name, width) for name, width, _ in qualified)
    samples = []
    result = None
    finished = False
    unparsed = []
    for line in lines:
        fields = line.split()
        if fields[:1] == ["sample"] and len(fields) == 3 + len(names):
            values = dict(zip(names, fields[3:]))
            if any(len(values[name]) != widths[name] for name in names) or int(fields[1]) != len(samples):
                unparsed.append(line)
                continue
            samples.append((fields[2], values))
        elif fields[:1] == ["result"] and len(fields) == 3:
            result = (fields[1], fields[2])
        elif line == "end":
            finished = True
        elif line == "stall":
            fail(f"tone_tready stayed low while the SSB was sent, see {build}/simulate.log")
        else:
            unparsed.append(line)
    if status != 0 or unparsed or not finished:
        for line in unparsed[:20]:
            print(f"  {line}")
        fail(f"vvp exited with {status}, {len(unparsed)} unparsed lines, "
             f"{'finished' if finished else 'did not finish'}, see {build}/simulate.log")

    released = next((n for n, (resets, _) in enumerate(samples) if resets == "11"), None)
    if released is None:
        fail("the resets were never released")
    window = samples[released:]
    if ssb is None and len(window) != args.cycles:
        fail(f"{len(window)} samples after the resets, {args.cycles} expected")
    print(f"four-state reset: {design['top']}, resets of {CORE_RESET_CYCLES} clk and {RING_RESET_CYCLES} ring_clk "
          f"cycles, {len(window)} clk cycles checked after both were released"
          + (f", with {args.ssb}" if ssb else ""))
    print(f"elaboration {elaborate_seconds:.1f} s, compile {compile_seconds:.1f} s, "
          f"simulation {simulate_seconds:.1f} s")
    print()

    def known(value):
        return not re.search(r"[xzXZ]", value)

    print(f"{'output':<14} {'width':>5}  {'counted':<24} {'first unknown':>13}  result")
    failed = 0
    for name, width in control:
        bad = next((n for n, (_, values) in enumerate(window) if not known(values[name])), None)
        failed += bad is not None
        first = "-" if bad is None else f"{bad} ({window[bad][1][name]})"[:13]
        print(f"{name:<14} {width:>5}  {'every cycle':<24} {first:>13}  {'PASS' if bad is None else 'FAIL'}")
    for name, width, valid in qualified:
        active = [n for n, (_, values) in enumerate(window) if values[valid] == "1"]
        bad = next((n for n in active if not known(window[n][1][name])), None)
        failed += bad is not None
        first = "-" if bad is None else str(bad)
        print(f"{name:<14} {width:>5}  {'while ' + valid + ' is 1':<24} {first:>13}  "
              f"{'PASS' if bad is None else 'FAIL'} ({len(active)} cycles)")

    unknown = [n for n, (_, values) in enumerate(samples) if not all(known(values[name]) for name, _ in control)]
    learned = unknown[-1] + 1 if unknown else 0
    print()
    if learned < len(samples):
        print(f"control outputs known from clk cycle {learned} on (resets released at cycle {released})")
    else:
        print("control outputs still unknown at the end")

    if ssb is not None:
        if result is None:
            print(f"{args.ssb}: no result")
            failed += 1
        elif result[0].lower() != result[1].lower():
            print(f"{args.ssb}: result {result[0]}, expected {result[1]}")
            failed += 1
        else:
            print(f"{args.ssb}: result {result[0]} as expected")

    if failed:
        print(f"four-state reset: FAILED, {failed} checks")
        return 1
    print(f"four-state reset: PASSED, {len(control)} control outputs and {len(qualified)} qualified bus")
    return 0


if __name__ == "__main__":
    sys.exit(main())
