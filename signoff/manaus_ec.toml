# Manaus-EC sign-off configuration
include = "signoff/manaus_ec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/manaus_ec/synth.v"
odb = "build/manaus_ec/final.odb"
gds = "build/manaus_ec/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/manaus_ec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manaus_ec_shift.sdc"]

# macros and their behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

# sample, frame and residual ports in shift
[[timing.port]]
name = ["rx_*", "ref_*", "frame_*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["res_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"
