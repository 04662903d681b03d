"""deliberate test bug: puts one removed cell into the final netlist of the build folder.

The fault entry of the restricted-cell check in signoff/lzp_slice.toml runs this in a copy of
the project, and flow/check_cells.py must then fail.
"""
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/orfs/results/asap7/lzp_slice/base/6_final.v")
text = netlist.read_text()
kept = "INVx1_ASAP7_75t_R "
if kept not in text:
    sys.exit(f"no {kept.strip()} instance in {netlist}")
netlist.write_text(text.replace(kept, "INVxp33_ASAP7_75t_R ", 1))
print(f"one {kept.strip()} in {netlist} replaced by the removed INVxp33_ASAP7_75t_R")
