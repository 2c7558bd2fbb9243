include = "signoff/ope_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ope_top/synth.v"
def = "build/ope_top/final.def"
gds = "build/ope_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ope_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ope_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ope_top/capture.sdc"]

[[macro]]
name = "ope_part"
lef = "build/ope_part/views/ope_part.lef"
gds = "build/ope_part/final.gds"
lib = { slow = "build/ope_part/views/ope_part_ss.lib", typical = "build/ope_part/views/ope_part_tt.lib", fast = "build/ope_part/views/ope_part_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
