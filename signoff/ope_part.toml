include = "signoff/ope_part.limits.toml"
design = "designs/ope_part.json"
patience = 4

[files]
synth = "build/ope_part/synth.v"
def = "build/ope_part/final.def"
gds = "build/ope_part/final.gds"

# PORT BUDGETS
# The top's spine register and wire take 55% of the period, as the plan
# derives, so each port keeps 45% inside the partition.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.393]
output_ns = [0.0, 0.393]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/ope_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ope_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ope_part/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# The bench runs the partition where it stands in the top, whose staging
# SRAMs need their model too.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["wgt_column[6]", "wgt_column[13]"]
reason = "weight columns lie below 64 at two weight lanes (C = 32 L), so the weight FIFO cuts off bit 6 of each lane's column field"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's registers take their reset from the top's synchronized core reset, so the partition has no reset of its own to bypass in test mode; the port keeps the scan interface the same at both levels"
