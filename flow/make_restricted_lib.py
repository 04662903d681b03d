#!/usr/bin/env python3
"""Write the restricted ASAP7 Liberty set and the list of removed cells."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
STACK_LIMIT = 4

RULES = (
    "rule a: for every function and Vt, the smallest fractional drive is removed. The function is the cell name "
    "without its drive and Vt suffix (NAND2 for NAND2xp33_ASAP7_75t_R, ICG..DC for ICGx2p67DC_ASAP7_75t_R), "
    "and a drive is fractional when it is not a whole number (xp25, xp33, xp5, xp67, x1p5, x2p67, x5p33). "
    "Fill, decap and tap cells have no drive and no Liberty view, so the rule does not touch them.",
    f"rule b: every cell whose transistor netlist has {STACK_LIMIT} or more devices of one type in series "
    "between a rail and a node that drives a gate or a port is removed.",
    "rule c: every SLVT cell with an ff, latch or clock_gating_integrated_cell definition is removed.",
)


class Failure(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="strict") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


def platform_libraries(platform):
    config = platform / "config.mk"
    if not config.is_file():
        raise Failure(f"missing platform configuration {config}")
    pattern = re.compile(r"asap7sc7p5t_(\w+?)_PLACEHOLDERVT_(SS|TT|FF)_nldm_(\w+?)\.lib(\.gz)?\b")
    found = sorted(set(pattern.findall(config.read_text())))
    if not found:
        raise Failure(f"no NLDM Liberty templates in {config}")
    groups = {}
    for group, corner, date, suffix in found:
        groups.setdefault(group, {})[corner] = (date, suffix)
    for group, corners in groups.items():
        missing = [corner for corner in CORNERS if corner not in corners]
        if missing:
            raise Failure(f"platform names no {group} library for corners {missing}")
    return groups


def liberty_paths(platform, vts):
    library_dir = platform / "lib" / "NLDM"
    paths = []
    for vt in vts:
        for group, corners in sorted(platform_libraries(platform).items()):
            for corner in CORNERS:
                date, suffix = corners[corner]
                path = library_dir / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib{suffix}"
                if not path.is_file():
                    raise Failure(f"missing Liberty file {path}")
                paths.append((vt, corner, path))
    return paths


TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{};]', re.S)
CELL_HEADER = re.compile(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*$', re.S)
SEQUENTIAL_GROUP = re.compile(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", re.S)
CLOCK_GATE_ATTRIBUTE = re.compile(r"\s*clock_gating_integrated_cell\s*:", re.S)


def liberty_cells(text, path):
    """Return {name: (start, end, sequential)} for every cell group of the library."""
    cells = {}
    depth = 0
    statement_start = 0
    cell = None
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0] in '/"':
            continue
        if token == "{":
            header = text[statement_start:match.start()]
            if depth == 1:
                found = CELL_HEADER.match(header)
                if found:
                    cell = [found.group(1), statement_start, False]
            elif depth == 2 and cell and SEQUENTIAL_GROUP.match(header):
                cell[2] = True
            depth += 1
            statement_start = match.end()
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise Failure(f"{path}: unbalanced braces at offset {match.start()}")
            if depth == 1 and cell:
                name, start, sequential = cell
                if name in cells:
                    raise Failure(f"{path}: cell {name} is defined twice")
                cells[name] = (start, match.end(), sequential)
                cell = None
            statement_start = match.end()
        else:
            if depth == 2 and cell and CLOCK_GATE_ATTRIBUTE.match(text[statement_start:match.start()]):
                cell[2] = True
            statement_start = match.end()
    if depth != 0:
        raise Failure(f"{path}: unbalanced braces at the end of the file")
    if not cells:
        raise Failure(f"{path}: no cell groups found")
    return cells


def read_subcircuits(path):
    """Return {cell: (ports, devices)}, a device being (type, drain, gate, source)."""
    text = read_text(path)
    lines = []
    for raw in text.splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    subcircuits = {}
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            if current:
                raise Failure(f"{path}:{number}: .SUBCKT inside {current[0]}")
            current = (words[1], words[2:], [])
        elif keyword == ".ENDS":
            if not current:
                raise Failure(f"{path}:{number}: .ENDS without .SUBCKT")
            subcircuits[current[0]] = (current[1], current[2])
            current = None
        elif keyword.startswith("M") and current:
            if len(words) < 6:
                raise Failure(f"{path}:{number}: short device line")
            drain, gate, source, model = words[1], words[2], words[3], words[5].lower()
            if model.startswith("n"):
                kind = "n"
            elif model.startswith("p"):
                kind = "p"
            else:
                raise Failure(f"{path}:{number}: unknown device model {words[5]}")
            current[2].append((kind, drain, gate, source))
        else:
            raise Failure(f"{path}:{number}: unexpected line: {line.strip()}")
    if current:
        raise Failure(f"{path}: {current[0]} has no .ENDS")
    if not subcircuits:
        raise Failure(f"{path}: no subcircuits found")
    return subcircuits


def stack_height(ports, devices):
    """Longest chain of same-type devices from a rail through internal diffusion nodes."""
    gates = {gate for _, _, gate, _ in devices}
    kinds = {}
    for kind, drain, _, source in devices:
        kinds.setdefault(drain, set()).add(kind)
        kinds.setdefault(source, set()).add(kind)
    rails = {"n": "VSS", "p": "VDD"}

    def internal(node):
        return node not in gates and node not in ports and len(kinds[node]) == 1

    height = 0
    for kind, rail in rails.items():
        channels = [(drain, source) for device_kind, drain, _, source in devices if device_kind == kind]

        def walk(node, depth, visited):
            deepest = depth
            for drain, source in channels:
                if node not in (drain, source):
                    continue
                other = source if node == drain else drain
                if other in visited or other in rails.values():
                    continue
                deepest = max(deepest, depth + 1)
                if internal(other):
                    deepest = max(deepest, walk(other, depth + 1, visited | {other}))
            return deepest

        height = max(height, walk(rail, 0, frozenset([rail])))
    return height


DRIVE = re.compile(r"^(?P<base>.+?)x(?P<drive>\d+p\d+|p\d+|\d+)(?P<tail>[A-Za-z]*)$")


def function_and_drive(cell):
    stem, _, suffix = cell.partition("_ASAP7_75t_")
    if not suffix:
        raise Failure(f"cell {cell} does not follow the kit's naming")
    found = DRIVE.match(stem)
    if not found:
        raise Failure(f"cell {cell} has no drive strength in its name")
    drive = found.group("drive")
    value = float(drive.replace("p", ".")) if drive != "p" else 0.0
    function = found.group("base") + (".." + found.group("tail") if found.group("tail") else "")
    return function, suffix, value, "p" in drive


def removed_cells(paths, netlists):
    cells = {}
    for vt, corner, path in paths:
        if corner != "TT":
            continue
        for name, (_, _, sequential) in liberty_cells(read_text(path), path).items():
            cells[name] = {"vt": vt, "sequential": sequential, "library": path.name.replace("_TT_", "_")}

    reasons = {}

    functions = {}
    for name in cells:
        function, suffix, value, fractional = function_and_drive(name)
        if fractional:
            functions.setdefault((function, suffix), []).append((value, name))
    for (function, _), drives in functions.items():
        value, name = min(drives)
        reasons.setdefault(name, []).append(f"smallest fractional drive of {function}")

    subcircuits = {}
    for vt in sorted({entry["vt"] for entry in cells.values()}):
        netlist = netlists / f"asap7sc7p5t_28_{VT_TAGS[vt]}.cdl"
        subcircuits.update(read_subcircuits(netlist))
    for name in cells:
        if name not in subcircuits:
            raise Failure(f"cell {name} has no transistor netlist in {netlists}")
        ports, devices = subcircuits[name]
        height = stack_height(set(ports), devices)
        if height >= STACK_LIMIT:
            reasons.setdefault(name, []).append(f"{height} devices in series")

    for name, entry in cells.items():
        if entry["vt"] == "SLVT" and entry["sequential"]:
            reasons.setdefault(name, []).append("SLVT flop, latch or clock gate")
    return cells, reasons


def write_restricted(paths, cells, removed, out):
    for _, corner, path in paths:
        text = read_text(path)
        found = liberty_cells(text, path)
        expected = {name for name, entry in cells.items() if entry["library"] == path.name.replace(f"_{corner}_", "_")}
        if set(found) != expected:
            raise Failure(f"{path.name} differs from its typical library in cells {sorted(set(found) ^ expected)}")
        spans = sorted((start, end) for name, (start, end, _) in found.items() if name in removed)
        pieces = [f"/* generated by flow/make_restricted_lib.py from {path.name} */\n"]
        position = 0
        for start, end in spans:
            pieces.append(text[position:start])
            position = end
        pieces.append(text[position:])
        target = out / path.name.removesuffix(".gz")
        temporary = target.with_suffix(".tmp")
        temporary.write_text("".join(pieces))
        os.replace(temporary, target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="output folder, for example build/lib")
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--netlists", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7" / "netlist")
    parser.add_argument("--vt", nargs="+", default=list(VT_TAGS), choices=list(VT_TAGS))
    parser.add_argument("--require", nargs="*", default=[], help="cells the flow uses, which must not be removed")
    arguments = parser.parse_args()

    try:
        paths = liberty_paths(arguments.platform, arguments.vt)
        cells, reasons = removed_cells(paths, arguments.netlists)
        used = sorted(set(arguments.require) & set(reasons))
        if used:
            raise Failure("the flow uses removed cells: " + ", ".join(f"{name} ({'; '.join(reasons[name])})" for name in used))
        arguments.out.mkdir(parents=True, exist_ok=True)
        write_restricted(paths, cells, set(reasons), arguments.out)
        listing = arguments.out / "removed_cells.txt"
        with open(listing, "w") as handle:
            handle.write("# generated by flow/make_restricted_lib.py\n")
            for name in sorted(reasons):
                handle.write(f"{name}\t{'; '.join(reasons[name])}\n")
    except Failure as error:
        print(f"make_restricted_lib: error: {error}", file=sys.stderr)
        return 1

    for rule in RULES:
        print(rule)
    counts = {}
    for name, entry in cells.items():
        counts.setdefault(entry["vt"], [0, 0])[0] += 1
        if name in reasons:
            counts[entry["vt"]][1] += 1
    for vt, (total, dropped) in sorted(counts.items()):
        print(f"{vt}: {total} cells, {dropped} removed, {total - dropped} kept")
    print(f"wrote {len(paths)} Liberty files and {listing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
