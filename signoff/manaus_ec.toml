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

# resets: rst_n reaches only two-flop synchronizers, one in each clock domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n enters u_core_reset_sync on clk and u_apb.u_core_reset_sync on pclk"

# presetn: the APB unit's reset synchronizer, and its entry into reset through logic
[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage"]
modes = ["func"]
reason = "presetn enters the two-flop synchronizer u_apb_reset_sync on pclk, so the APB unit leaves reset on the second pclk edge that samples presetn high"

[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["func"]
reason = "presetn gates the output of u_apb_reset_sync and the input of its second stage, so the APB unit's flops take their reset values at the first pclk edge that samples presetn low; its rise reaches them only through the synchronizer. It also gates pready, pslverr and prdata without a register, so that they are low while it is low. The APB reset test drives presetn at every phase against pclk and checks the window"

# APB handshake: request and acknowledge toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_request"]
to = ["u_apb.u_request_sync.first_stage"]
reason = "the request toggle on pclk enters the two-flop synchronizer u_apb.u_request_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_init"]
to = ["u_apb.u_init_sync.first_stage"]
reason = "the flag that the request toggle is being cleared in a reset of both sides enters the two-flop synchronizer u_apb.u_init_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_ack"]
to = ["u_apb.u_ack_sync.first_stage"]
reason = "the acknowledge toggle on clk enters the two-flop synchronizer u_apb.u_ack_sync on pclk"

# APB handshake: data held while a toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_register", "u_apb.apb_write", "u_apb.apb_write_data"]
to = ["u_apb.command_register", "sw_write", "u_context.u_live_fields.g_bit[*].software_data"]
reason = "the command is held on pclk while an access is outstanding, and u_apb.command_register, command_write and command_data sample it on clk only while no synchronized request is pending; flat synthesis names the last two after the nets that they drive (sw_write, and the software_data bits of u_context.u_live_fields)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_read_data", "u_apb.core_error"]
to = ["u_apb.apb_read_data", "u_apb.apb_error"]
reason = "the read data and the error flag are held on clk after the acknowledge toggles, and u_apb.apb_read_data and apb_error load them on pclk only once u_apb.u_ack_sync shows the toggle"

# Supply feed points on the M9 pins under the bumps, which stand about 44 um apart on every fourth pin of each
# rail at three heights; each 16 um bump pad lands on its pin at its centre and 7 um either side. Feeding every
# strap along its whole length would hide the drop across the mesh.
[power]
sources.VDD = [["M9", 28.96, 15.0], ["M9", 28.96, 22.0], ["M9", 28.96, 29.0], ["M9", 28.96, 59.0], ["M9", 28.96, 66.0], ["M9", 28.96, 73.0], ["M9", 28.96, 103.0], ["M9", 28.96, 110.0], ["M9", 28.96, 117.0], ["M9", 72.16, 15.0], ["M9", 72.16, 22.0], ["M9", 72.16, 29.0], ["M9", 72.16, 59.0], ["M9", 72.16, 66.0], ["M9", 72.16, 73.0], ["M9", 72.16, 103.0], ["M9", 72.16, 110.0], ["M9", 72.16, 117.0], ["M9", 115.36, 15.0], ["M9", 115.36, 22.0], ["M9", 115.36, 29.0], ["M9", 115.36, 59.0], ["M9", 115.36, 66.0], ["M9", 115.36, 73.0], ["M9", 115.36, 103.0], ["M9", 115.36, 110.0], ["M9", 115.36, 117.0], ["M9", 158.56, 15.0], ["M9", 158.56, 22.0], ["M9", 158.56, 29.0], ["M9", 158.56, 59.0], ["M9", 158.56, 66.0], ["M9", 158.56, 73.0], ["M9", 158.56, 103.0], ["M9", 158.56, 110.0], ["M9", 158.56, 117.0], ["M9", 201.76, 15.0], ["M9", 201.76, 22.0], ["M9", 201.76, 29.0], ["M9", 201.76, 59.0], ["M9", 201.76, 66.0], ["M9", 201.76, 73.0], ["M9", 201.76, 103.0], ["M9", 201.76, 110.0], ["M9", 201.76, 117.0]]
sources.VSS = [["M9", 4.16, 15.0], ["M9", 4.16, 22.0], ["M9", 4.16, 29.0], ["M9", 4.16, 59.0], ["M9", 4.16, 66.0], ["M9", 4.16, 73.0], ["M9", 4.16, 103.0], ["M9", 4.16, 110.0], ["M9", 4.16, 117.0], ["M9", 47.36, 15.0], ["M9", 47.36, 22.0], ["M9", 47.36, 29.0], ["M9", 47.36, 59.0], ["M9", 47.36, 66.0], ["M9", 47.36, 73.0], ["M9", 47.36, 103.0], ["M9", 47.36, 110.0], ["M9", 47.36, 117.0], ["M9", 90.56, 15.0], ["M9", 90.56, 22.0], ["M9", 90.56, 29.0], ["M9", 90.56, 59.0], ["M9", 90.56, 66.0], ["M9", 90.56, 73.0], ["M9", 90.56, 103.0], ["M9", 90.56, 110.0], ["M9", 90.56, 117.0], ["M9", 133.76, 15.0], ["M9", 133.76, 22.0], ["M9", 133.76, 29.0], ["M9", 133.76, 59.0], ["M9", 133.76, 66.0], ["M9", 133.76, 73.0], ["M9", 133.76, 103.0], ["M9", 133.76, 110.0], ["M9", 133.76, 117.0], ["M9", 176.96, 15.0], ["M9", 176.96, 22.0], ["M9", 176.96, 29.0], ["M9", 176.96, 59.0], ["M9", 176.96, 66.0], ["M9", 176.96, 73.0], ["M9", 176.96, 103.0], ["M9", 176.96, 110.0], ["M9", 176.96, 117.0]]

# Own goals (the specification, sections "Release 2.0" and "Release 3.0"): power on the locked workload at
# most 59.2 mW, 5% under release 1.1's 62.33 mW; setup at SS at least release 1.1's +12.2 ps; hold at FF at
# least 0 with the 8 ps uncertainty; standard cell area at most 9,588 um2, 5% over release 2.0's 9,131.8
[[goal]]
figure = "power_mw"
max = 59.2

[[goal]]
figure = "setup_slack_ns"
min = 0.0122

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cell_area_um2"
max = 9588
