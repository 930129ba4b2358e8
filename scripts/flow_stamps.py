#!/usr/bin/env python3
"""Content stamps for the flow's stages.

The flow's own make rules compare file dates. A fresh checkout gives every source a new date, so
they would rebuild every stage of a kept build folder, and a change to a hook that the flow's
rules do not list (flow/place.tcl, say) would rebuild nothing. This script decides instead by
content: each stage has a stamp, the SHA-256 of its input files (in the order listed below), of
the previous stage's stamp, of the tool versions and of the make variables given on the command
line.

  prepare  before the flow is called: walking the stages in order, a stage whose stamp matches
           and whose outputs exist gets its outputs dated one millisecond after the stage before it,
           so that the flow's rules take it as up to date. From the first stage that does not
           match, every output is dated to the epoch, so that the flow rebuilds it when asked. Kept
           outputs are dated a few milliseconds before the call, so that whatever the flow writes
           afterwards is newer.
  record   after the flow ran: a stage whose key outputs all exist, are newer than the previous
           stage's and were written after 'prepare' is stamped.
  check    that every file of flow/ belongs to a stage and every listed input exists.
  status   each stage: matched, stale or missing.

Usage: flow_stamps.py {prepare|record|check|status} BUILD [--extra TEXT] [--root CHECKOUT]
"""

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time

RESULTS = "results/asap7/pbch/base"
LOGS = "logs/asap7/pbch/base"
OBJECTS = "objects/asap7/pbch/base"

# stage: (inputs as globs relative to the checkout, outputs as globs relative to the build
# folder, key outputs that a finished stage has written)
STAGES = [
    ("synth",
     ["rtl/*.sv", "constraints/*.sdc", "flow/config.mk"],
     [RESULTS + "/1_*", RESULTS + "/mem*.json", RESULTS + "/clock_period.txt", OBJECTS + "/**",
      "synth.v"],
     [RESULTS + "/1_synth.odb", RESULTS + "/1_synth.sdc", RESULTS + "/1_2_yosys.v"]),
    ("floorplan",
     ["flow/floorplan.tcl", "flow/scan_plan.tcl", "flow/macro_place.tcl", "flow/tapcell.tcl",
      "flow/pdn.tcl", "flow/pdn_vias.tcl"],
     [RESULTS + "/2_*"],
     [RESULTS + "/2_floorplan.odb", RESULTS + "/2_floorplan.sdc"]),
    ("place",
     ["flow/pins.tcl", "flow/place.tcl", "flow/place_repair.tcl", "flow/scan_stitch.tcl",
      "flow/supply.tcl"],
     [RESULTS + "/3_*", RESULTS + "/scan_chains.json", "placed.odb"],
     [RESULTS + "/3_place.odb", RESULTS + "/3_place.sdc"]),
    ("cts",
     ["flow/cts_stage.tcl", "flow/clock_tree.tcl", "flow/cts_post.tcl", "scripts/clock_cells.py"],
     [RESULTS + "/4_*"],
     [RESULTS + "/4_cts.odb", RESULTS + "/4_cts.sdc"]),
    ("grt",
     ["flow/route_pre.tcl"],
     [RESULTS + "/5_1_*", RESULTS + "/route.guide"],
     [RESULTS + "/5_1_grt.odb", RESULTS + "/5_1_grt.sdc"]),
    ("drt",
     [],
     [RESULTS + "/5_2_*", RESULTS + "/maze.log"],
     [RESULTS + "/5_2_route.odb"]),
    ("eco",
     ["flow/eco.tcl", "flow/eco_cells.tcl", "flow/eco_route.tcl", "scripts/eco_route_scratch.py",
      "scripts/eco_route_compare.py"],
     [RESULTS + "/5_3_*", RESULTS + "/5_route.*", RESULTS + "/eco_route/**"],
     [RESULTS + "/5_route.odb", RESULTS + "/5_route.sdc"]),
    ("finish",
     ["flow/power_rc.tcl", "scripts/gds_wire_patch.py", "scripts/wire_shapes.py"],
     [RESULTS + "/6_*", LOGS + "/6_report.log"],
     [RESULTS + "/6_final.odb", RESULTS + "/6_final.gds", RESULTS + "/6_final.v",
      RESULTS + "/6_final.sdc", LOGS + "/6_report.log"]),
]

# files of flow/ that no stage reads
NOT_FLOW_INPUTS = {"flow/flow_gate.tcl"}

EPOCH = 1  # seconds: the date given to outputs that must be rebuilt


def checkout():
    return os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def input_files(root, patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(root, pattern)))
        if not found:
            raise SystemExit(f"flow_stamps: no input matches {pattern}")
        files.extend(found)
    return files


def output_files(build, patterns):
    files = []
    for pattern in patterns:
        for path in sorted(glob.glob(os.path.join(build, pattern), recursive=True)):
            if os.path.isfile(path) and path not in files:
                files.append(path)
    return files


def tool_versions():
    text = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SystemExit(f"flow_stamps: cannot read the version of {command[0]}: {error}")
        if run.returncode != 0 or not run.stdout.strip():
            raise SystemExit(f"flow_stamps: cannot read the version of {command[0]}")
        text.append(run.stdout.strip())
    text.append(os.path.realpath(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    return "\n".join(text)


def stage_hashes(root, extra):
    previous = hashlib.sha256(("tools\n" + tool_versions() + "\nextra\n" + extra).encode()).hexdigest()
    hashes = []
    for name, inputs, _, _ in STAGES:
        digest = hashlib.sha256()
        digest.update(f"stage {name}\nprevious {previous}\n".encode())
        for path in input_files(root, inputs):
            digest.update(f"file {os.path.relpath(path, root)}\n".encode())
            with open(path, "rb") as handle:
                digest.update(hashlib.sha256(handle.read()).hexdigest().encode())
        previous = digest.hexdigest()
        hashes.append(previous)
    return hashes


def stamp_path(build, name):
    return os.path.join(build, "stamps", name)


def read_stamp(build, name):
    try:
        with open(stamp_path(build, name)) as handle:
            return handle.read().strip()
    except FileNotFoundError:
        return None


def key_files(build, keys):
    return [os.path.join(build, key) for key in keys]


def unassigned_results(build):
    """Files of the results folder that no stage lists: their dates would be left as they are."""
    listed = set()
    for _, _, outputs, _ in STAGES:
        listed.update(output_files(build, outputs))
    found = [path for path in glob.glob(os.path.join(build, RESULTS, "**"), recursive=True)
             if os.path.isfile(path)]
    return sorted(set(found) - listed)


def prepare(root, build, extra):
    stray = unassigned_results(build)
    if stray:
        for path in stray:
            print(f"flow_stamps: {os.path.relpath(path, build)} belongs to no stage")
        raise SystemExit("flow_stamps: prepare stopped; move these files out of the results folder")
    hashes = stage_hashes(root, extra)
    now = time.time()
    matched = True
    for index, ((name, _, outputs, keys), digest) in enumerate(zip(STAGES, hashes)):
        if matched:
            complete = all(os.path.isfile(path) for path in key_files(build, keys))
            matched = complete and read_stamp(build, name) == digest
        stamp_date = now - (len(STAGES) - index) * 0.001 if matched else EPOCH
        for path in output_files(build, outputs):
            os.utime(path, (stamp_date, stamp_date))
        if not matched and os.path.exists(stamp_path(build, name)):
            os.remove(stamp_path(build, name))
        print(f"flow_stamps: {name}: {'kept' if matched else 'to be built'}")
    os.makedirs(os.path.join(build, "stamps"), exist_ok=True)
    with open(os.path.join(build, "stamps", "prepared"), "w") as handle:
        handle.write(f"{now}\n")


def record(root, build, extra):
    hashes = stage_hashes(root, extra)
    previous_latest = EPOCH
    for (name, _, _, keys), digest in zip(STAGES, hashes):
        paths = key_files(build, keys)
        if not all(os.path.isfile(path) for path in paths):
            print(f"flow_stamps: {name}: not written, not stamped")
            break
        dates = [os.path.getmtime(path) for path in paths]
        if min(dates) <= EPOCH or min(dates) < previous_latest:
            print(f"flow_stamps: {name}: older than its inputs, not stamped")
            break
        if read_stamp(build, name) != digest:
            os.makedirs(os.path.dirname(stamp_path(build, name)), exist_ok=True)
            with open(stamp_path(build, name), "w") as handle:
                handle.write(digest + "\n")
            print(f"flow_stamps: {name}: stamped")
        previous_latest = max(dates)


def check(root):
    listed = set()
    failed = False
    for name, inputs, _, _ in STAGES:
        for pattern in inputs:
            found = glob.glob(os.path.join(root, pattern))
            if not found:
                print(f"flow_stamps: stage {name}: no file matches {pattern}")
                failed = True
            listed.update(os.path.relpath(path, root) for path in found)
    for path in sorted(glob.glob(os.path.join(root, "flow", "*"))):
        relative = os.path.relpath(path, root)
        if relative not in listed and relative not in NOT_FLOW_INPUTS:
            print(f"flow_stamps: {relative} belongs to no stage")
            failed = True
    print("flow_stamps: check " + ("failed" if failed else "passed"))
    return 1 if failed else 0


def status(root, build, extra):
    hashes = stage_hashes(root, extra)
    for (name, _, _, _), digest in zip(STAGES, hashes):
        stamp = read_stamp(build, name)
        state = "missing" if stamp is None else ("matched" if stamp == digest else "stale")
        print(f"{name:10s} {state}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["prepare", "record", "check", "status"])
    parser.add_argument("build", nargs="?", default="build/pbch")
    parser.add_argument("--extra", default="", help="make variables given on the command line")
    parser.add_argument("--root", default=checkout(), help="the checkout (for the self-test)")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    build = os.path.abspath(args.build)
    extra = " ".join(sorted(args.extra.split()))
    if args.command == "check":
        return check(root)
    if check(root) != 0:
        return 1
    if args.command == "prepare":
        prepare(root, build, extra)
    elif args.command == "record":
        record(root, build, extra)
    else:
        status(root, build, extra)
    return 0


if __name__ == "__main__":
    sys.exit(main())
