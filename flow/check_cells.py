#!/usr/bin/env python3
"""Check a gate-level netlist against the restricted cell list and the SLVT cap."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_CAP_PERCENT = 32.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}

TOKEN = re.compile(
    r'(?P<escaped>\\\S+)|(?P<comment>/\*.*?\*/|//[^\n]*)|(?P<attribute>\(\*.*?\*\))'
    r'|(?P<string>"(?:\\.|[^"\\])*")|(?P<end>;)|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)|(?P<space>\s+)|(?P<other>.)',
    re.S,
)
INSTANCE = re.compile(r"^(?P<type>\S+)\s+(?:#\s*\(.*?\)\s*)?(?P<name>\S+)\s*\(.*\)$", re.S)
NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(rf"^\w+\s*(?:\[\s*\d+\s*:\s*\d+\s*\]\s*)?{NAME}(?:\s*,\s*{NAME})*\s*$")
ASSIGNMENT = re.compile(r"^assign\s+\S.*?=\s*\S.*$", re.S)


class Failure(Exception):
    pass


def statements(text):
    """Yield (line, statement) with comments and attributes dropped; endmodule stands alone."""
    parts = []
    line = 1
    start = None
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        token = match.group()
        if kind in ("comment", "attribute"):
            line += token.count("\n")
            continue
        if kind == "space":
            line += token.count("\n")
            if parts:
                parts.append(" ")
            continue
        if kind == "word" and token == "endmodule" and not "".join(parts).strip():
            yield line, "endmodule"
            parts = []
            continue
        if start is None or not parts:
            start = line
        if kind == "end":
            yield start, "".join(parts).strip()
            parts = []
            continue
        parts.append(token + (" " if kind == "escaped" else ""))
        line += token.count("\n")
    if "".join(parts).strip():
        raise Failure(f"line {start}: statement without a closing semicolon")


def read_netlist(path):
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    modules = {}
    current = None
    for line, statement in statements(text):
        first = statement.split(maxsplit=1)[0] if statement else ""
        if first == "module":
            if current is not None:
                raise Failure(f"{path}:{line}: module inside module {current}")
            current = re.match(r"module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", statement).group(1)
            modules[current] = Counter()
        elif first == "endmodule":
            if current is None:
                raise Failure(f"{path}:{line}: endmodule without module")
            current = None
        elif current is None:
            raise Failure(f"{path}:{line}: statement outside a module: {statement[:60]}")
        elif first in DECLARATIONS:
            pattern = ASSIGNMENT if first == "assign" else DECLARATION
            if not pattern.match(statement):
                raise Failure(f"{path}:{line}: cannot parse: {statement[:80]}")
        else:
            found = INSTANCE.match(statement)
            if not found:
                raise Failure(f"{path}:{line}: cannot parse: {statement[:80]}")
            modules[current][found.group("type")] += 1
    if current is not None:
        raise Failure(f"{path}: module {current} has no endmodule")
    if not modules:
        raise Failure(f"{path}: no module found")
    return modules


def flatten(modules, path):
    used = {child for counts in modules.values() for child in counts if child in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f"{path}: expected one top module, found {tops}")
    cells = Counter()

    def add(module, factor, stack):
        if module in stack:
            raise Failure(f"{path}: module {module} instantiates itself")
        for child, count in modules[module].items():
            if child in modules:
                add(child, factor * count, stack | {module})
            else:
                cells[child] += factor * count

    add(tops[0], 1, frozenset())
    if not cells:
        raise Failure(f"{path}: the top module {tops[0]} holds no cell")
    return tops[0], cells


def read_removed(path):
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    removed = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not VT_SUFFIX.search(fields[0]):
            raise Failure(f"{path}:{number}: expected a cell and its reason: {line}")
        removed[fields[0]] = fields[1]
    if not removed:
        raise Failure(f"{path}: the list is empty")
    return removed


def main():
    default_removed = Path(__file__).resolve().parent.parent / "build" / "lib" / "removed_cells.txt"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--removed", type=Path, default=default_removed)
    parser.add_argument("--slvt-cap", type=float, default=SLVT_CAP_PERCENT, help="percent of logic instances")
    arguments = parser.parse_args()

    try:
        removed = read_removed(arguments.removed)
        top, cells = flatten(read_netlist(arguments.netlist), arguments.netlist)
    except Failure as error:
        print(f"check_cells: FAIL: {error}", file=sys.stderr)
        return 1

    by_vt = Counter()
    physical = Counter()
    macros = Counter()
    for cell, count in cells.items():
        vt = VT_SUFFIX.search(cell)
        if not vt:
            macros[cell] += count
        elif PHYSICAL.match(cell):
            physical[vt.group(1)] += count
        else:
            by_vt[vt.group(1)] += count
    logic = sum(by_vt.values())
    share = 100.0 * by_vt["SL"] / logic if logic else 0.0
    everything = logic + sum(physical.values())
    share_all = 100.0 * (by_vt["SL"] + physical["SL"]) / everything if everything else 0.0

    print(f"{arguments.netlist}: top {top}")
    print(f"logic cells {logic}: LVT {by_vt['L']}, RVT {by_vt['R']}, SLVT {by_vt['SL']} ({share:.1f}%)")
    print(f"fill, decap and tap cells {sum(physical.values())}, SLVT share with them {share_all:.1f}%")
    print(f"macros {sum(macros.values())}: " + ", ".join(f"{name} {count}" for name, count in sorted(macros.items())))

    errors = []
    if not logic:
        errors.append("no standard cell found")
    for cell, count in sorted(cells.items()):
        if cell in removed:
            errors.append(f"{count} instances of removed cell {cell} ({removed[cell]})")
    if share > arguments.slvt_cap:
        errors.append(f"SLVT holds {share:.1f}% of the logic cells, above {arguments.slvt_cap:g}%")
    for error in errors:
        print(f"check_cells: FAIL: {error}", file=sys.stderr)
    if errors:
        return 1
    print("check_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
