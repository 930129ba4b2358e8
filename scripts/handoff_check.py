#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"(^|[;\[{])\s*source\b")
ABSOLUTE = re.compile(r"(^|[\s{\"'\[=(])(/|~/)[A-Za-z0-9_.$]")
ENVIRONMENT = re.compile(r"\$(::)?env\(")


def liberty_groups(text):
    # (kind, name) of every enclosing group from the library down, and the group's body
    stack = []
    starts = []
    for match in re.finditer(r"([A-Za-z_]\w*)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{|\}", text):
        if match.group(0) == "}":
            if not stack:
                raise ValueError(f"unbalanced brace at offset {match.start()}")
            path = list(stack)
            yield path, text[starts.pop():match.start()]
            stack.pop()
        else:
            stack.append((match.group(1), match.group(2).strip()))
            starts.append(match.end())
    if stack:
        raise ValueError("unclosed group")


def check_liberty(path, problems, scan):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = set()
    scan_inputs = {}
    try:
        for groups, body in liberty_groups(text):
            kinds = [kind for kind, _ in groups]
            if kinds[-1] == "cell":
                cells.add(groups[-1][1])
            if kinds[-1] == "pin" and re.match(r"scan_in(\[\d+\])?$", groups[-1][1]) \
                    and re.search(r"direction\s*:\s*input", body):
                scan_inputs.setdefault(groups[-1][1], set())
            if kinds[-1] == "timing" and len(groups) >= 2 and groups[-2][0] == "pin" \
                    and re.match(r"scan_in(\[\d+\])?$", groups[-2][1]):
                kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
                if kind and re.match(r"(setup|hold)_", kind.group(1)):
                    scan_inputs.setdefault(groups[-2][1], set()).add(kind.group(1).split("_")[0])
    except ValueError as error:
        problems.append(f"{path.name} does not parse: {error}")
        return cells
    if len(cells) != 1:
        problems.append(f"{path.name} holds {len(cells)} cells, not one")
    if scan:
        if not scan_inputs:
            problems.append(f"{path.name} has no scan input pins")
        bare = sorted(name for name, kinds in scan_inputs.items() if kinds != {"setup", "hold"})
        if bare:
            problems.append(f"{path.name} has no setup and hold arcs from {len(bare)} of {len(scan_inputs)} "
                            f"scan inputs ({', '.join(bare[:4])})")
    return cells


def check_sdc(path, problems):
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.lstrip().startswith("#") and SOURCE.search(line):
            problems.append(f"{path.name}:{number} sources a file: {line.strip()}")
        if ABSOLUTE.search(line):
            problems.append(f"{path.name}:{number} names an absolute path: {line.strip()}")
        if ENVIRONMENT.search(line):
            problems.append(f"{path.name}:{number} reads an environment variable: {line.strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--name", default="pbch")
    parser.add_argument("--corners", nargs="+", default=["ss"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    if "ss" not in args.corners:
        print("handoff_check: FAIL the slow corner ss is required")
        return 1
    folder = args.handoff
    name = args.name
    views = [f"{name}.gds", f"{name}.v", f"{name}.lef"]
    views += [f"{name}_{corner}.spef" for corner in args.corners]
    views += [f"{name}_{mode}.sdc" for mode in args.modes]
    views += [f"{name}_{mode}_{corner}.lib" for mode in args.modes for corner in args.corners]

    problems = []
    present = []
    for view in views:
        path = folder / view
        if not path.is_file():
            problems.append(f"{view} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{view} is empty")
        else:
            present.append(view)

    # cell name across the views
    names = {}
    for view in present:
        path = folder / view
        if view.endswith(".gds"):
            if path.read_bytes()[:4] != b"\x00\x06\x00\x02":
                problems.append(f"{view} does not open with a GDSII header")
        elif view.endswith(".v"):
            names[view] = set(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M))
        elif view.endswith(".lef"):
            names[view] = set(re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(errors="replace"), re.M))
        elif view.endswith(".spef"):
            with path.open(errors="replace") as handle:
                head = handle.read(4096)
            design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
            if not head.startswith("*SPEF") or not design:
                problems.append(f"{view} has no SPEF header with its design")
            else:
                names[view] = {design.group(1)}
        elif view.endswith(".sdc"):
            check_sdc(path, problems)
        elif view.endswith(".lib"):
            names[view] = check_liberty(path, problems, scan=view.startswith(f"{name}_shift_"))

    cells = {view: found for view, found in names.items() if not view.endswith(".v")}
    expected = set.union(*cells.values()) if cells else set()
    if len(expected) != 1:
        problems.append(f"the views name different cells: {', '.join(sorted(expected)) or 'none'}")
    else:
        top = next(iter(expected))
        for view, found in names.items():
            if top not in found:
                problems.append(f"{view} has no {top}")

    for problem in problems:
        print(f"handoff_check: FAIL {problem}")
    if problems:
        print(f"handoff_check: FAIL {len(problems)} problems in {folder}")
        return 1
    print(f"handoff_check: PASS {len(views)} views in {folder}, corners {' '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
