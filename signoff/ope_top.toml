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

# CLOCK-DOMAIN CROSSINGS
# The specific entries come first, because the first entry that matches
# takes a crossing.
[[crossing]]
scheme = "synchroniser"
from = ["u_stream.engine_ready_core_q", "u_stream.hold_acknowledge_core", "u_stream.u_fabric.hold_request_q"]
reason = "one-bit levels of the core reset handshake, each held until the other side answers, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream.u_input_fifo.write_gray_q", "u_stream.u_input_fifo.read_gray_q",
        "u_stream.u_output_fifo.write_gray_q", "u_stream.u_output_fifo.read_gray_q"]
gated_by = ["u_stream.u_fabric.state_q", "u_stream.u_sync_hold_request.stage2_q"]
reason = "Gray-coded FIFO pointers, one bit changing a clock, each bit through a two-flop synchronizer; the reset sequence clears the synchronizers on the fabric side, and the synchronized hold request clears them on the core side"

[[crossing]]
scheme = "qualified"
from = ["u_stream.u_input_fifo.g_row[*].row_q", "u_stream.u_output_fifo.g_row[*].row_q"]
reason = "FIFO words, taken into the read stage only once the write pointer that covers their row has crossed its synchronizer, two read clocks after the write"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_stream.u_sync_core_port.stage1_q"]
modes = ["func"]
reason = "a lone core reset reaches the fabric side through a two-flop synchronizer, which starts the fabric side's reset sequence"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
to = ["u_stream.u_core_reset_sync.u_stage1", "u_stream.u_core_reset_sync.u_stage2",
      "u_stream.u_fabric_reset_sync.u_stage1", "u_stream.u_fabric_reset_sync.u_stage2"]
modes = ["func"]
reason = "each domain's reset synchronizer asserts with its reset (the core's with either) and releases on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "the asserting edge of the synchronized resets, which is asynchronous; the registers behind them take it within the reset length of the interface specification and stay reset until the synchronous release"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["capture"]
reason = "in test mode scan_mode bypasses the reset synchronizers, so the tester drives both resets straight and holds them steady around each capture clock"
