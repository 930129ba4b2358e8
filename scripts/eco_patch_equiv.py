#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

# cell models in which a step is a chance for every clock to tick: a flop loads when its clock pin
# is 1, and a clock gate passes its clock when ENA or SE is 1. clk and ring_clk are free inputs, so
# a register's next state includes its clock gate's enable. each register is then cut into an input
# (its state) and an output (its next state), paired by name between the two netlists, and the
# combinational check covers every state, so it stands for the sequential one from equal resets.
FLOP = """module {name} (input CLK, input D, output QN);
  reg q;
  always @($global_clock) if (CLK) q <= D;
  assign QN = ~q;
endmodule
"""

SCAN_FLOP = """module {name} (input CLK, input D, input SE, input SI, output QN);
  reg q;
  always @($global_clock) if (CLK) q <= SE ? SI : D;
  assign QN = ~q;
endmodule
"""

CUT = """module \\$ff #(parameter WIDTH = 1) (input [WIDTH-1:0] D, output [WIDTH-1:0] Q);
  assign Q = D;
endmodule
"""

CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
"""


def masters(path):
    with open(path) as handle:
        text = handle.read()
    return set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s", text, re.M))


def unclash(text):
    """The netlist with no cell named like a net, which Yosys would refuse."""
    wires = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)", text, re.M))
    clashes = 0

    def rename(match):
        nonlocal clashes
        if match.group(2) not in wires:
            return match.group(0)
        clashes += 1
        return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"
    text = re.sub(r"^(\s*[A-Za-z][\w]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", rename, text, flags=re.M)
    return text, clashes


def rename_registers(text, renames):
    """Registers under their names with $reg in place of the cell type that synthesis appends
    ($_SDFF_PN0_ and the like, which a revision may change), and the numbered ones of the revision
    under the database's numbers."""
    def key(name):
        return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", renames.get(name, name)) + "$reg"
    names = re.findall(r"^\s*(?:DFFHQN|SDFH)\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    targets = [key(name.lstrip("\\")) for name in names]
    if len(set(targets)) != len(targets):
        raise SystemExit("eco_patch_equiv: two registers share a name once the cell type is taken off")
    targets = set(targets)

    def rename(match):
        name = match.group(3).lstrip("\\")
        if re.match(r"(DFFHQN|SDFH)", match.group(2)):
            return f"{match.group(1)}{match.group(2)} \\{key(name)} {match.group(4)}"
        if name in targets:
            return f"{match.group(1)}{match.group(2)} \\{name}_cell {match.group(4)}"
        return match.group(0)
    return re.sub(r"^(\s*)([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)(\s*\()", rename, text, flags=re.M)


def models(names):
    text = []
    for name in sorted(names):
        if name.startswith("DFFHQN"):
            text.append(FLOP.format(name=name))
        elif name.startswith("SDFH"):
            text.append(SCAN_FLOP.format(name=name))
        elif name.startswith("ICG"):
            text.append(CLOCK_GATE.format(name=name))
        elif re.match(r"(DFF|DHL|DLL|SDF|ASYNC)", name):
            raise SystemExit(f"eco_patch_equiv: no model for the sequential cell {name}")
    return "".join(text)


def registers(text):
    return set(name.lstrip("\\") for name in re.findall(
        r"^\s*(?:DFFHQN|SDFH)\w*_ASAP7_75t_[A-Z]+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))


def yosys_script(netlist, model_file, libraries, macros, aiger, own_only, other_only):
    lines = []
    for library in libraries:
        lines.append(f"read_liberty -ignore_miss_func {library}")
    for macro in macros:
        lines.append(f"read_liberty -lib {macro}")
    lines += [
        f"read_verilog -formal -overwrite {model_file}",
        f"read_verilog {netlist}",
        # taps, fill and decap have no function
        "delete pbch_top/t:TAPCELL* pbch_top/t:FILLER* pbch_top/t:DECAP*",
        "hierarchy -top pbch_top",
        "proc",
        "flatten",
        # every register becomes an input (its state) and an output (its next state), before
        # anything can take out a register that nothing reads
        "expose -dff -cut pbch_top",
        f"techmap -map {os.path.join(os.path.dirname(model_file), 'cut.v')}",
        "delete -port pbch_top/w:scan_en pbch_top/w:scan_in pbch_top/w:scan_out",
        "expose -evert pbch_top/t:fakeram*",
        "setundef -undriven -zero",
        "opt_clean",
        "techmap",
        "opt -fast",
    ]
    # a register that only one side has: its state is a free input of both, its next state is not compared
    for name in sorted(own_only):
        lines.append(f"delete -port pbch_top/w:{name}.q")
    for name in sorted(other_only):
        lines.append(f"add -input {name}.q.i 1 pbch_top")
    lines += [
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -symbols {aiger}",
    ]
    return "\n".join(lines) + "\n"


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, time.time() - started
    return result.returncode, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="equivalence of a patched netlist and a revision's synthesized one")
    parser.add_argument("--gold", required=True, help="the revision's synthesized netlist")
    parser.add_argument("--gate", required=True, help="the patched database's netlist")
    parser.add_argument("--out", required=True, help="folder for scripts, logs and AIGER files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--rename", help="lines 'revision-name database-name' for registers that synthesis numbers")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lib = os.path.join(args.platform, "lib", "NLDM")
    libraries = sorted(path for flavour in ("LVT", "RVT", "SLVT") for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
                       for path in glob.glob(os.path.join(lib, f"asap7sc7p5t_{family}_{flavour}_SS_nldm_*.lib*")))
    macros = [os.path.join(lib, f"{name}.lib") for name in ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256")]
    model_file = os.path.join(args.out, "models.v")
    with open(model_file, "w") as handle:
        handle.write(models(masters(args.gold) | masters(args.gate)))

    with open(os.path.join(args.out, "cut.v"), "w") as handle:
        handle.write(CUT)
    renames = {}
    if args.rename:
        with open(args.rename) as handle:
            for line in handle:
                if line.strip():
                    old, new = line.split()
                    renames[old] = new
    texts = {}
    for side, netlist in (("gold", args.gold), ("gate", args.gate)):
        with open(netlist) as handle:
            text = handle.read()
        text = rename_registers(text, renames if side == "gold" else {})
        text, clashes = unclash(text)
        if clashes:
            print(f"eco_patch_equiv: {side}: {clashes} cells renamed apart from nets of the same name", flush=True)
        texts[side] = text
    flops = {side: registers(text) for side, text in texts.items()}
    for side, other in (("gold", "gate"), ("gate", "gold")):
        only = flops[side] - flops[other]
        if only:
            print(f"eco_patch_equiv: {len(only)} registers only in {side}, their state left free: "
                  f"{', '.join(sorted(only)[:6])}", flush=True)

    aiger = {}
    for side, other in (("gold", "gate"), ("gate", "gold")):
        netlist = os.path.join(args.out, f"{side}.v")
        with open(netlist, "w") as handle:
            handle.write(texts[side])
        script = os.path.join(args.out, f"{side}.ys")
        aiger[side] = os.path.join(args.out, f"{side}.aig")
        with open(script, "w") as handle:
            handle.write(yosys_script(os.path.abspath(netlist), model_file, libraries, macros, aiger[side],
                                      flops[side] - flops[other], flops[other] - flops[side]))
        if os.path.exists(aiger[side]):
            os.remove(aiger[side])
        status, seconds = run(["yosys", "-q", "-l", os.path.join(args.out, f"{side}.log"), "-s", script],
                              os.path.join(args.out, f"{side}.out"), args.timeout)
        print(f"eco_patch_equiv: {side} AIGER in {seconds:.0f} s", flush=True)
        if status != 0 or not os.path.exists(aiger[side]):
            print(f"eco_patch_equiv: FAIL, yosys did not write the {side} AIGER (see {side}.log)")
            return 1

    # cec pairs inputs and outputs by name; Yosys writes them in each netlist's own order
    command = ["yosys-abc", "-c", f"cec -T {args.timeout} -C 100000 {aiger['gold']} {aiger['gate']}"]
    status, seconds = run(command, os.path.join(args.out, "cec.log"), args.timeout + 60)
    with open(os.path.join(args.out, "cec.log")) as handle:
        text = handle.read()
    verdict = re.findall(r"Networks are (NOT EQUIVALENT|equivalent|UNDECIDED)[^\n]*", text)
    print(f"eco_patch_equiv: cec in {seconds:.0f} s: {verdict[-1] if verdict else 'no verdict'}")
    named = re.findall(r"Verification failed for at least \d+ outputs:\s+([^\n]*)", text)
    if named:
        print(f"eco_patch_equiv: differs at {named[0][:200]} (a name ending in .q is a register's next state)")
    if status != 0 or not verdict or verdict[-1] != "equivalent":
        print("eco_patch_equiv: FAIL")
        return 1
    print("eco_patch_equiv: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
