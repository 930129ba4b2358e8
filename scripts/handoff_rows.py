#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

from handoff_check import liberty_groups


def fail(message):
    print(f"handoff_rows: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def row(cells):
    lines = [f"   * - {cells[0]}"]
    lines += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines)


def blocks(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    text = path.read_text()
    found = re.split(r"\n(?=   \* - )", text.strip())
    return [[line.strip()[2:] if line.strip().startswith("- ") else line.strip()[4:]
             for line in block.splitlines()] for block in found]


# port groups of the timing tables: label, port pattern, mode of the view they are read from
INPUTS = [
    ("``tone_tdata``, ``tone_tvalid``, ``tone_tlast``", r"tone_(tdata\[\d+\]|tvalid|tlast)", "func"),
    ("``res_ready``", r"res_ready", "func"),
    ("``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``", r"ring_(si|shift|capture|update)", "func"),
    ("``scan_in[14:0]``", r"scan_in\[([0-9]|1[0-4])\]", "shift"),
    ("``scan_in[15]``", r"scan_in\[15\]", "shift"),
    ("``rst_n``", r"rst_n", "func"),
    ("``ring_rst_n``", r"ring_rst_n", "func"),
]
OUTPUTS = [
    ("``tone_tready``", r"tone_tready", "func"),
    ("``res_data``, ``res_valid``", r"res_(data\[\d+\]|valid)", "func"),
    ("``ring_so``", r"ring_so", "func"),
    ("``scan_out[14:0]``", r"scan_out\[([0-9]|1[0-4])\]", "shift"),
    ("``scan_out[15]``", r"scan_out\[15\]", "shift"),
]
LOAD_FF = 4.0


def interpolate(index, values, load):
    points = [float(value) for value in index.split(",")]
    delays = [float(value) for value in values.split(",")]
    for low in range(len(points) - 1):
        if load <= points[low + 1] or low == len(points) - 2:
            share = (load - points[low]) / (points[low + 1] - points[low])
            return delays[low] + share * (delays[low + 1] - delays[low])
    return delays[0]


def view_arcs(path):
    # {port: {"clock": related pin, "setup"/"hold"/"output": worst value}}
    arcs = {}
    text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    for groups, body in liberty_groups(text):
        if groups[-1][0] != "timing" or len(groups) < 2 or groups[-2][0] != "pin":
            continue
        port = groups[-2][1]
        clock = re.search(r'related_pin\s*:\s*"?(\w+)', body)
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
        if not clock or not kind:
            continue
        kind = kind.group(1)
        if kind.startswith(("setup_", "hold_", "recovery_", "removal_")):
            name = "hold" if kind.startswith(("hold_", "removal_")) else "setup"
            values = [float(value) for value in
                      re.findall(r"(?:rise|fall)_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([-\d.]+)\"", body)]
        elif kind in ("rising_edge", "falling_edge"):
            name = "output"
            values = [interpolate(index, table, LOAD_FF) for index, table in
                      re.findall(r"cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]+)\"\s*\)\s*;"
                                 r"\s*values\s*\(\s*\"([^\"]+)\"", body)]
        else:
            continue
        if values:
            entry = arcs.setdefault(port, {"clock": clock.group(1)})
            entry[name] = max(values + ([entry[name]] if name in entry else []))
    return arcs


def pin_rows(views, revision, corners):
    arcs = {(mode, corner): view_arcs(path) for (mode, corner), path in views.items()}
    inputs = []
    outputs = []
    for label, pattern, mode in INPUTS + OUTPUTS:
        kinds = ["setup", "hold"] if (label, pattern, mode) in INPUTS else ["output"]
        clocks = set()
        cells = []
        for kind in kinds:
            for corner in corners:
                found = [entry for port, entry in arcs[(mode, corner)].items()
                         if re.fullmatch(pattern, port) and kind in entry]
                clocks.update(entry["clock"] for entry in found)
                cells.append(f"{max(entry[kind] for entry in found):.1f}" if found else "none")
        cells = [revision, label, ", ".join(f"``{clock}``" for clock in sorted(clocks)) or "none"] + cells
        (inputs if kinds != ["output"] else outputs).append(row(cells))
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rows", type=Path)
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--revision", default="A")
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--name", default="pbch")
    args = parser.parse_args()

    # insertion, by clock and then corner
    insertion = []
    for position, corner in enumerate(args.corners):
        for cells in blocks(args.rows / f"insertion_{corner}.rst"):
            insertion.append((cells[2], position, cells))
    insertion.sort(key=lambda entry: entry[:2])
    print(".. clock insertion (ps)")
    print("\n".join(row(cells) for _, _, cells in insertion))

    print("\n.. threshold flavours")
    print("\n".join(row(cells) for cells in blocks(args.rows / "vt.rst")))

    # pins, from the delivered timing views
    views = {}
    for mode in ("func", "shift"):
        for corner in args.corners:
            views[(mode, corner)] = args.views / f"{args.name}_{mode}_{corner}.lib"
            if not views[(mode, corner)].is_file():
                fail(f"{views[(mode, corner)]} is missing")
    inputs, outputs = pin_rows(views, args.revision, args.corners)
    print("\n.. inputs: setup, then hold, at the clock pin (ps)")
    print("\n".join(inputs))
    print(f"\n.. outputs: clock to output at {LOAD_FF:g} fF (ps)")
    print("\n".join(outputs))

    # power and drop, as sign-off reported them
    if not args.signoff.is_file():
        fail(f"sign-off report {args.signoff} is missing")
    report = json.loads(args.signoff.read_text())
    checks = report.get("checks", {})
    figures = report.get("figures", {})
    power = {item["name"]: item["text"] for item in checks.get("power", {}).get("items", [])}
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", power.get("total", ""))
    if checks.get("power", {}).get("status") != "pass" or not match:
        fail(f"{args.signoff} holds no passing power check with its run and corner")
    test, mode, corner = match.groups()
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "macro_power_mw", "leakage_power_mw", "workload_ns", "workload_energy_nj"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{args.signoff} lacks {', '.join(missing)}")
    print("\n.. power on the workload (mW)")
    print(row([args.revision, args.signoff_run, f"``{test}``, ``{mode}``, {corner}",
               *(f"{figures[name]:.2f}" for name in names[:6]),
               f"{figures['workload_ns']:,.1f}", f"{figures['workload_energy_nj']:,.0f}"]))

    drops = []
    for item in checks.get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)", item["name"])
        value = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item["text"])
        if match and value:
            drops.append(row([args.revision, args.signoff_run, match.group(1), f"{float(value.group(1)):.2f}",
                              value.group(3), f"``{value.group(4)}``"]))
    if checks.get("ir", {}).get("status") != "pass" or not drops:
        fail(f"{args.signoff} holds no passing drop check")
    print("\n.. static supply drop")
    print("\n".join(drops))


if __name__ == "__main__":
    main()
