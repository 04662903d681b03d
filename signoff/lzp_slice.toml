include = "signoff/lzp_slice.limits.toml"
# release 1.2: the RTL, bench and cases of eco/function.patch, applied by make to build/eco/src
design = "eco/design.json"
patience = 4

# the ECO's run folder and final database; another with -D build=FOLDER or -D stage=5_route
[vars]
build = "build/eco"
stage = "6_final"
# release 1.2's patched sources, constraints included
src = "build/eco/src"

[files]
synth = "$build/orfs/results/asap7/lzp_slice/base/1_2_yosys.v"
odb = "$build/orfs/results/asap7/lzp_slice/base/$stage.odb"
gds = "$build/orfs/results/asap7/lzp_slice/base/6_final.gds"

# corners of sign-off, with the restricted cell list that the flow builds under the build folder
[[corner]]
name = "SS"
role = "slow"
lib = ["$build/lib/asap7sc7p5t_*_SS_nldm_*.lib"]

[[corner]]
name = "TT"
role = "typical"
lib = ["$build/lib/asap7sc7p5t_*_TT_nldm_*.lib"]

[[corner]]
name = "FF"
role = "fast"
lib = ["$build/lib/asap7sc7p5t_*_FF_nldm_*.lib"]

# the kit ships no usable model for this macro, so the project's own stands in
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# the ECO keeps release 1.1's layout: the start is its final database, rebuilt by make
[frozen]
start = "$build/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_g*_sdfh_*"]
reason = "release 1.2 is a functional ECO on release 1.1's routed layout: new cells only, in free sites, and only the touched nets routed again. The 40 spare scan flops are new flops, which the clock_tree item counts as added, but their clock, scan enable and scan input are tied low, so they are no clock sink until a later change uses them"

# the ECO's own targets: no start cell moved or removed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["$src/constraints/lzp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$src/constraints/lzp_slice.shift.sdc"]

# ready signals are budgeted with their link
[[timing.port]]
name = "cand*_ready"
modes = ["func"]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "tok*_ready"
modes = ["func"]
input_ns = [0.0, 0.555]

# scan ports keep 30% of their clock's period outside the block
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "outside pins, each synchronized in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.ack"]
reason = "four-phase request and acknowledge of the register crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.crossing_reset_request", "u_crossing_reset_sync.reset_out"]
reason = "the fabric side's request to reset the core half of the crossing, and its echo back to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*", "u_regs.response_*"]
reason = "held access and response, stable while the request or acknowledge that qualifies them is high"

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[18]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[28]",
  "hrdata[29]", "hrdata[31]", "tok*_data[22]", "tok*_data[23]", "tok*_data[24]", "tok*_data[25]", "tok*_data[26]",
  "tok*_data[27]", "tok*_data[28]", "tok*_data[29]"]
reason = "the hrdata bits above bit 15 that are zero in ID (0x4C5A_02_1C) are set by no register, because every other register is at most 16 bits wide. Token bits 29:22 are zero by the token word format."

[[allow]]
what = "unread_input"
names = ["htrans[0]", "cand*_data[53]", "cand*_data[54]", "cand*_data[55]", "cand*_data[56]", "cand*_data[57]",
  "cand*_data[58]", "cand*_data[59]", "cand*_data[60]", "cand*_data[61]", "cand*_data[62]", "cand*_data[63]"]
reason = "BUSY and IDLE are both no transfer, so htrans[0] is not needed; candidate bits 63:53 are reserved and ignored by the candidate word format"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# the restricted-cell check must catch a single removed cell in the final netlist
[[fault]]
name = "removed_cell_in_netlist"
build = "python3 tests/faults/plant_removed_cell.py $build/orfs/results/asap7/lzp_slice/base/6_final.v"
command = "python3 flow/check_cells.py $build/orfs/results/asap7/lzp_slice/base/6_final.v --removed $build/lib/removed_cells.txt"
says = "check_cells: FAIL"
needs = ["$build/orfs/results/asap7/lzp_slice/base/6_final.v", "$build/lib/removed_cells.txt"]

# hand-off views as make views writes them into the build folder; the GDS, netlist and SPEF are
# rebuilt there and not committed, and the manifest, whose hashes cover them, is not compared
[[rebuilt]]
committed = "views/lzp_slice.lef"
built = "$build/views/lzp_slice.lef"

[[rebuilt]]
committed = "views/lzp_slice_slow.lib"
built = "$build/views/lzp_slice_slow.lib"

[[rebuilt]]
committed = "views/lzp_slice_typical.lib"
built = "$build/views/lzp_slice_typical.lib"

[[rebuilt]]
committed = "views/lzp_slice_fast.lib"
built = "$build/views/lzp_slice_fast.lib"

[[rebuilt]]
committed = "views/lzp_slice_slow_early.lib"
built = "$build/views/lzp_slice_slow_early.lib"

[[rebuilt]]
committed = "views/lzp_slice_typical_early.lib"
built = "$build/views/lzp_slice_typical_early.lib"

[[rebuilt]]
committed = "views/lzp_slice_fast_early.lib"
built = "$build/views/lzp_slice_fast_early.lib"

[[rebuilt]]
committed = "views/lzp_slice_shift_slow.lib"
built = "$build/views/lzp_slice_shift_slow.lib"

[[rebuilt]]
committed = "views/lzp_slice_shift_slow_early.lib"
built = "$build/views/lzp_slice_shift_slow_early.lib"

[[rebuilt]]
committed = "views/lzp_slice_shift_typical.lib"
built = "$build/views/lzp_slice_shift_typical.lib"

[[rebuilt]]
committed = "views/lzp_slice_shift_typical_early.lib"
built = "$build/views/lzp_slice_shift_typical_early.lib"

[[rebuilt]]
committed = "views/lzp_slice_shift_fast.lib"
built = "$build/views/lzp_slice_shift_fast.lib"

[[rebuilt]]
committed = "views/lzp_slice_shift_fast_early.lib"
built = "$build/views/lzp_slice_shift_fast_early.lib"

[[rebuilt]]
committed = "views/lzp_slice.func.sdc"
built = "$build/views/lzp_slice.func.sdc"

[[rebuilt]]
committed = "views/lzp_slice.shift.sdc"
built = "$build/views/lzp_slice.shift.sdc"

[[rebuilt]]
committed = "views/removed_cells.txt"
built = "$build/views/removed_cells.txt"

# the views QA test must catch an obstruction over the notch in the committed abstract
[[fault]]
name = "views_notch_obstruction"
build = "python3 tests/cases/views/plant_fault.py notch_obstruction views views"
command = "make views-qa"
says = "FAIL notch free of obstructions"

[power]
mode = "func"
macro_mw = { fakeregfile_128x64 = 3.0 }
# bump feed points on M9, every 2 um along each strap under a 16 um pad, generated by
# flow/scripts/power_sources.tcl for this outline (reports/.../power_sources.toml of the floorplan stage)
sources.VDD = [["M9", 27.380, 12.000], ["M9", 27.380, 14.000], ["M9", 27.380, 16.000], ["M9", 27.380, 18.000], ["M9", 27.380, 20.000], ["M9", 27.380, 22.000], ["M9", 27.380, 24.000], ["M9", 27.380, 26.000], ["M9", 27.380, 28.000], ["M9", 21.980, 12.000], ["M9", 21.980, 14.000], ["M9", 21.980, 16.000], ["M9", 21.980, 18.000], ["M9", 21.980, 20.000], ["M9", 21.980, 22.000], ["M9", 21.980, 24.000], ["M9", 21.980, 26.000], ["M9", 21.980, 28.000], ["M9", 16.580, 12.000], ["M9", 16.580, 14.000], ["M9", 16.580, 16.000], ["M9", 16.580, 18.000], ["M9", 16.580, 20.000], ["M9", 16.580, 22.000], ["M9", 16.580, 24.000], ["M9", 16.580, 26.000], ["M9", 16.580, 28.000], ["M9", 27.380, 92.000], ["M9", 27.380, 94.000], ["M9", 27.380, 96.000], ["M9", 27.380, 98.000], ["M9", 27.380, 100.000], ["M9", 27.380, 102.000], ["M9", 27.380, 104.000], ["M9", 27.380, 106.000], ["M9", 27.380, 108.000], ["M9", 21.980, 92.000], ["M9", 21.980, 94.000], ["M9", 21.980, 96.000], ["M9", 21.980, 98.000], ["M9", 21.980, 100.000], ["M9", 21.980, 102.000], ["M9", 21.980, 104.000], ["M9", 21.980, 106.000], ["M9", 21.980, 108.000], ["M9", 16.580, 92.000], ["M9", 16.580, 94.000], ["M9", 16.580, 96.000], ["M9", 16.580, 98.000], ["M9", 16.580, 100.000], ["M9", 16.580, 102.000], ["M9", 16.580, 104.000], ["M9", 16.580, 106.000], ["M9", 16.580, 108.000], ["M9", 65.180, 52.000], ["M9", 65.180, 54.000], ["M9", 65.180, 56.000], ["M9", 65.180, 58.000], ["M9", 65.180, 60.000], ["M9", 65.180, 62.000], ["M9", 65.180, 64.000], ["M9", 65.180, 66.000], ["M9", 65.180, 68.000], ["M9", 59.780, 52.000], ["M9", 59.780, 54.000], ["M9", 59.780, 56.000], ["M9", 59.780, 58.000], ["M9", 59.780, 60.000], ["M9", 59.780, 62.000], ["M9", 59.780, 64.000], ["M9", 59.780, 66.000], ["M9", 59.780, 68.000], ["M9", 54.380, 52.000], ["M9", 54.380, 54.000], ["M9", 54.380, 56.000], ["M9", 54.380, 58.000], ["M9", 54.380, 60.000], ["M9", 54.380, 62.000], ["M9", 54.380, 64.000], ["M9", 54.380, 66.000], ["M9", 54.380, 68.000], ["M9", 102.980, 12.000], ["M9", 102.980, 14.000], ["M9", 102.980, 16.000], ["M9", 102.980, 18.000], ["M9", 102.980, 20.000], ["M9", 102.980, 22.000], ["M9", 102.980, 24.000], ["M9", 102.980, 26.000], ["M9", 102.980, 28.000], ["M9", 97.580, 12.000], ["M9", 97.580, 14.000], ["M9", 97.580, 16.000], ["M9", 97.580, 18.000], ["M9", 97.580, 20.000], ["M9", 97.580, 22.000], ["M9", 97.580, 24.000], ["M9", 97.580, 26.000], ["M9", 97.580, 28.000], ["M9", 92.180, 12.000], ["M9", 92.180, 14.000], ["M9", 92.180, 16.000], ["M9", 92.180, 18.000], ["M9", 92.180, 20.000], ["M9", 92.180, 22.000], ["M9", 92.180, 24.000], ["M9", 92.180, 26.000], ["M9", 92.180, 28.000], ["M9", 102.980, 92.000], ["M9", 102.980, 94.000], ["M9", 102.980, 96.000], ["M9", 102.980, 98.000], ["M9", 102.980, 100.000], ["M9", 102.980, 102.000], ["M9", 102.980, 104.000], ["M9", 102.980, 106.000], ["M9", 102.980, 108.000], ["M9", 97.580, 92.000], ["M9", 97.580, 94.000], ["M9", 97.580, 96.000], ["M9", 97.580, 98.000], ["M9", 97.580, 100.000], ["M9", 97.580, 102.000], ["M9", 97.580, 104.000], ["M9", 97.580, 106.000], ["M9", 97.580, 108.000], ["M9", 92.180, 92.000], ["M9", 92.180, 94.000], ["M9", 92.180, 96.000], ["M9", 92.180, 98.000], ["M9", 92.180, 100.000], ["M9", 92.180, 102.000], ["M9", 92.180, 104.000], ["M9", 92.180, 106.000], ["M9", 92.180, 108.000], ["M9", 146.180, 52.000], ["M9", 146.180, 54.000], ["M9", 146.180, 56.000], ["M9", 146.180, 58.000], ["M9", 146.180, 60.000], ["M9", 146.180, 62.000], ["M9", 140.780, 52.000], ["M9", 140.780, 54.000], ["M9", 140.780, 56.000], ["M9", 140.780, 58.000], ["M9", 140.780, 60.000], ["M9", 140.780, 62.000], ["M9", 135.380, 52.000], ["M9", 135.380, 54.000], ["M9", 135.380, 56.000], ["M9", 135.380, 58.000], ["M9", 135.380, 60.000], ["M9", 135.380, 62.000], ["M9", 135.380, 64.000], ["M9", 135.380, 66.000], ["M9", 135.380, 68.000], ["M9", 183.980, 12.000], ["M9", 183.980, 14.000], ["M9", 183.980, 16.000], ["M9", 183.980, 18.000], ["M9", 183.980, 20.000], ["M9", 183.980, 22.000], ["M9", 183.980, 24.000], ["M9", 183.980, 26.000], ["M9", 183.980, 28.000], ["M9", 178.580, 12.000], ["M9", 178.580, 14.000], ["M9", 178.580, 16.000], ["M9", 178.580, 18.000], ["M9", 178.580, 20.000], ["M9", 178.580, 22.000], ["M9", 178.580, 24.000], ["M9", 178.580, 26.000], ["M9", 178.580, 28.000], ["M9", 173.180, 12.000], ["M9", 173.180, 14.000], ["M9", 173.180, 16.000], ["M9", 173.180, 18.000], ["M9", 173.180, 20.000], ["M9", 173.180, 22.000], ["M9", 173.180, 24.000], ["M9", 173.180, 26.000], ["M9", 173.180, 28.000], ["M9", 227.180, 52.000], ["M9", 227.180, 54.000], ["M9", 227.180, 56.000], ["M9", 227.180, 58.000], ["M9", 227.180, 60.000], ["M9", 227.180, 62.000], ["M9", 221.780, 52.000], ["M9", 221.780, 54.000], ["M9", 221.780, 56.000], ["M9", 221.780, 58.000], ["M9", 221.780, 60.000], ["M9", 221.780, 62.000], ["M9", 216.380, 52.000], ["M9", 216.380, 54.000], ["M9", 216.380, 56.000], ["M9", 216.380, 58.000], ["M9", 216.380, 60.000], ["M9", 216.380, 62.000]]
sources.VSS = [["M9", 24.680, 52.000], ["M9", 24.680, 54.000], ["M9", 24.680, 56.000], ["M9", 24.680, 58.000], ["M9", 24.680, 60.000], ["M9", 24.680, 62.000], ["M9", 24.680, 64.000], ["M9", 24.680, 66.000], ["M9", 24.680, 68.000], ["M9", 19.280, 52.000], ["M9", 19.280, 54.000], ["M9", 19.280, 56.000], ["M9", 19.280, 58.000], ["M9", 19.280, 60.000], ["M9", 19.280, 62.000], ["M9", 19.280, 64.000], ["M9", 19.280, 66.000], ["M9", 19.280, 68.000], ["M9", 13.880, 52.000], ["M9", 13.880, 54.000], ["M9", 13.880, 56.000], ["M9", 13.880, 58.000], ["M9", 13.880, 60.000], ["M9", 13.880, 62.000], ["M9", 13.880, 64.000], ["M9", 13.880, 66.000], ["M9", 13.880, 68.000], ["M9", 67.880, 12.000], ["M9", 67.880, 14.000], ["M9", 67.880, 16.000], ["M9", 67.880, 18.000], ["M9", 67.880, 20.000], ["M9", 67.880, 22.000], ["M9", 67.880, 24.000], ["M9", 67.880, 26.000], ["M9", 67.880, 28.000], ["M9", 62.480, 12.000], ["M9", 62.480, 14.000], ["M9", 62.480, 16.000], ["M9", 62.480, 18.000], ["M9", 62.480, 20.000], ["M9", 62.480, 22.000], ["M9", 62.480, 24.000], ["M9", 62.480, 26.000], ["M9", 62.480, 28.000], ["M9", 57.080, 12.000], ["M9", 57.080, 14.000], ["M9", 57.080, 16.000], ["M9", 57.080, 18.000], ["M9", 57.080, 20.000], ["M9", 57.080, 22.000], ["M9", 57.080, 24.000], ["M9", 57.080, 26.000], ["M9", 57.080, 28.000], ["M9", 67.880, 92.000], ["M9", 67.880, 94.000], ["M9", 67.880, 96.000], ["M9", 67.880, 98.000], ["M9", 67.880, 100.000], ["M9", 67.880, 102.000], ["M9", 67.880, 104.000], ["M9", 67.880, 106.000], ["M9", 67.880, 108.000], ["M9", 62.480, 92.000], ["M9", 62.480, 94.000], ["M9", 62.480, 96.000], ["M9", 62.480, 98.000], ["M9", 62.480, 100.000], ["M9", 62.480, 102.000], ["M9", 62.480, 104.000], ["M9", 62.480, 106.000], ["M9", 62.480, 108.000], ["M9", 57.080, 92.000], ["M9", 57.080, 94.000], ["M9", 57.080, 96.000], ["M9", 57.080, 98.000], ["M9", 57.080, 100.000], ["M9", 57.080, 102.000], ["M9", 57.080, 104.000], ["M9", 57.080, 106.000], ["M9", 57.080, 108.000], ["M9", 105.680, 52.000], ["M9", 105.680, 54.000], ["M9", 105.680, 56.000], ["M9", 105.680, 58.000], ["M9", 105.680, 60.000], ["M9", 105.680, 62.000], ["M9", 105.680, 64.000], ["M9", 105.680, 66.000], ["M9", 105.680, 68.000], ["M9", 100.280, 52.000], ["M9", 100.280, 54.000], ["M9", 100.280, 56.000], ["M9", 100.280, 58.000], ["M9", 100.280, 60.000], ["M9", 100.280, 62.000], ["M9", 100.280, 64.000], ["M9", 100.280, 66.000], ["M9", 100.280, 68.000], ["M9", 94.880, 52.000], ["M9", 94.880, 54.000], ["M9", 94.880, 56.000], ["M9", 94.880, 58.000], ["M9", 94.880, 60.000], ["M9", 94.880, 62.000], ["M9", 94.880, 64.000], ["M9", 94.880, 66.000], ["M9", 94.880, 68.000], ["M9", 143.480, 12.000], ["M9", 143.480, 14.000], ["M9", 143.480, 16.000], ["M9", 143.480, 18.000], ["M9", 143.480, 20.000], ["M9", 143.480, 22.000], ["M9", 143.480, 24.000], ["M9", 143.480, 26.000], ["M9", 143.480, 28.000], ["M9", 138.080, 12.000], ["M9", 138.080, 14.000], ["M9", 138.080, 16.000], ["M9", 138.080, 18.000], ["M9", 138.080, 20.000], ["M9", 138.080, 22.000], ["M9", 138.080, 24.000], ["M9", 138.080, 26.000], ["M9", 138.080, 28.000], ["M9", 132.680, 12.000], ["M9", 132.680, 14.000], ["M9", 132.680, 16.000], ["M9", 132.680, 18.000], ["M9", 132.680, 20.000], ["M9", 132.680, 22.000], ["M9", 132.680, 24.000], ["M9", 132.680, 26.000], ["M9", 132.680, 28.000], ["M9", 138.080, 92.000], ["M9", 138.080, 94.000], ["M9", 138.080, 96.000], ["M9", 138.080, 98.000], ["M9", 138.080, 100.000], ["M9", 138.080, 102.000], ["M9", 138.080, 104.000], ["M9", 138.080, 106.000], ["M9", 138.080, 108.000], ["M9", 132.680, 92.000], ["M9", 132.680, 94.000], ["M9", 132.680, 96.000], ["M9", 132.680, 98.000], ["M9", 132.680, 100.000], ["M9", 132.680, 102.000], ["M9", 132.680, 104.000], ["M9", 132.680, 106.000], ["M9", 132.680, 108.000], ["M9", 186.680, 52.000], ["M9", 186.680, 54.000], ["M9", 186.680, 56.000], ["M9", 186.680, 58.000], ["M9", 186.680, 60.000], ["M9", 186.680, 62.000], ["M9", 181.280, 52.000], ["M9", 181.280, 54.000], ["M9", 181.280, 56.000], ["M9", 181.280, 58.000], ["M9", 181.280, 60.000], ["M9", 181.280, 62.000], ["M9", 175.880, 52.000], ["M9", 175.880, 54.000], ["M9", 175.880, 56.000], ["M9", 175.880, 58.000], ["M9", 175.880, 60.000], ["M9", 175.880, 62.000], ["M9", 224.480, 12.000], ["M9", 224.480, 14.000], ["M9", 224.480, 16.000], ["M9", 224.480, 18.000], ["M9", 224.480, 20.000], ["M9", 224.480, 22.000], ["M9", 224.480, 24.000], ["M9", 224.480, 26.000], ["M9", 224.480, 28.000], ["M9", 219.080, 12.000], ["M9", 219.080, 14.000], ["M9", 219.080, 16.000], ["M9", 219.080, 18.000], ["M9", 219.080, 20.000], ["M9", 219.080, 22.000], ["M9", 219.080, 24.000], ["M9", 219.080, 26.000], ["M9", 219.080, 28.000], ["M9", 213.680, 12.000], ["M9", 213.680, 14.000], ["M9", 213.680, 16.000], ["M9", 213.680, 18.000], ["M9", 213.680, 20.000], ["M9", 213.680, 22.000], ["M9", 213.680, 24.000], ["M9", 213.680, 26.000], ["M9", 213.680, 28.000]]
