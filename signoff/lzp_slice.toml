include = "signoff/lzp_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/lzp_slice/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/lzp_slice/base/6_final.odb"
gds = "build/orfs/results/asap7/lzp_slice/base/6_final.gds"

# the kit ships no usable model for this macro, so the project's own stands in
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lzp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzp_slice.shift.sdc"]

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
names = ["hrdata", "scan_out"]
reason = "read data bits that no register sets are always zero, and scan_out is tied low until the chains are stitched"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "scan_en", "scan_in"]
reason = "BUSY and IDLE are both no transfer, so htrans[0] is not needed; scan ports are connected by the layout flow"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[power]
mode = "func"
macro_mw = { fakeregfile_128x64 = 3.0 }
