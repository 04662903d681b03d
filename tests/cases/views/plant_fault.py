#!/usr/bin/env python3
"""Makes a bad input of the views QA test from good views.

Usage: plant_fault.py KIND GOOD_VIEWS OUTPUT_FOLDER

KIND is notch_obstruction, both_corners, moved_pin, func_as_shift, shared_library or
late_scan_out, and OUTPUT_FOLDER may be GOOD_VIEWS itself.
The manifest of the copy is brought up to date, so that only the planted fault is wrong. Prints
the line that the test must fail with.
"""

import hashlib
import re
import shutil
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent


def main():
    kind, good, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    with tempfile.TemporaryDirectory() as scratch:
        shutil.copytree(good, Path(scratch) / "views")
        if output.exists():
            shutil.rmtree(output)
        shutil.copytree(Path(scratch) / "views", output)
    lef = output / "lzp_slice.lef"
    text = lef.read_text()

    if kind == "notch_obstruction":
        # an M5 obstruction 1 um square, a tenth of the box in from the north-east corner
        width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
        x, y = 0.9 * width, 0.9 * height
        text, count = re.subn(r"(\n\s*OBS\s*\n(?:.*\n)*?\s*LAYER M5 ;\n)",
                              rf"\g<1>     RECT  {x:g} {y:g} {x + 1:g} {y + 1:g} ;\n", text, count=1)
        changed = ["lzp_slice.lef"]
        says = "FAIL notch free of obstructions"
    elif kind == "moved_pin":
        # cand1_valid 1 um west, off the notch's west edge
        pattern = r"(PIN cand1_valid\n(?:.*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)"
        match = re.search(pattern, text)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        text, count = re.subn(pattern, rf"\g<1>{x0 - 1:g} {y0:g} {x1 - 1:g} {y1:g}", text, count=1)
        changed = ["lzp_slice.lef"]
        says = "FAIL pins on their edges, layers and tracks"
    elif kind == "both_corners":
        shutil.copy(HERE / "lzp_slice_fast_both_corners.lib", output / "lzp_slice_fast.lib")
        count = 1
        changed = ["lzp_slice_fast.lib"]
        says = "FAIL fast model below"
    elif kind == "func_as_shift":
        # the func model under the shift model's file and library name
        model = output / "lzp_slice_shift_slow.lib"
        text, count = re.subn(r"^library \(lzp_slice\)", "library (lzp_slice_shift)",
                              (output / "lzp_slice_slow.lib").read_text(), count=1, flags=re.M)
        changed = [model.name]
        says = "FAIL test controls in the shift models"
    elif kind == "shared_library":
        # the shift model under the func model's library name, which a top could not load beside it
        model = output / "lzp_slice_shift_slow.lib"
        text, count = re.subn(r"^library \(lzp_slice_shift\)", "library (lzp_slice)", model.read_text(),
                              count=1, flags=re.M)
        changed = [model.name]
        says = "FAIL library names"
    elif kind == "late_scan_out":
        # scan_out[0] of the slow shift model 8 ns later, past the period with its 3 ns outside
        model = output / "lzp_slice_shift_slow.lib"
        text = model.read_text()
        pin = re.search(r'pin\("scan_out\[0\]"\) \{\n(.*?)\n    \}\n', text, re.S)
        body, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\n\s*index_1\("[^"]*"\);\n\s*values\(")([^"]*)',
                              lambda found: found.group(1) + ",".join(f"{float(value) + 8000:.5f}"
                                                                     for value in found.group(2).split(",")),
                              pin.group(1) if pin else "")
        count = 1 if count == 2 else 0
        if count:
            text = text[:pin.start(1)] + body + text[pin.end(1):]
        changed = [model.name]
        says = "FAIL shift port budgets at SS"
    else:
        raise SystemExit(f"unknown fault {kind}")
    if count != 1:
        raise SystemExit(f"{kind}: nothing to change in {changed[0]}")
    if kind in ("notch_obstruction", "moved_pin"):
        lef.write_text(text)
    elif kind != "both_corners":
        model.write_text(text)

    manifest = output / "manifest.tsv"
    lines = []
    for line in manifest.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in changed:
            data = (output / fields[0]).read_bytes()
            fields[1:3] = [str(len(data)), hashlib.sha256(data).hexdigest()]
        lines.append("\t".join(fields))
    manifest.write_text("\n".join(lines) + "\n")
    print(says)


if __name__ == "__main__":
    main()
