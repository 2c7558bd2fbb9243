include = "signoff/ope_part.limits.toml"
design = "designs/ope_part.json"
patience = 4

[files]
synth = "build/ope_part/synth.v"
def = "build/ope_part/final.def"
gds = "build/ope_part/final.gds"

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
