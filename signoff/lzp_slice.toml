include = "signoff/lzp_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/lzp_slice/base/1_synth.v"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[power]
mode = "func"
macro_mw = { fakeregfile_128x64 = 3.0 }
