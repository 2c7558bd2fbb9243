# TEST CONTROLS
# scan_mode is a static test control: it is set before a test starts and
# held for all of it, so every mode holds it at its value. scan_en changes
# between shifting and capturing on every pattern, and its budget is the
# shift mode's, so the shift mode leaves it free and times it from the port
# to the test enable of every scan flop and clock gate. The functional and
# capture modes hold it at 0, its value while they clock. The flow leaves it
# free too, so that shift paths get hold repair, and holds scan_mode at 0,
# because its paths through the reset bypass exist in no mode.
if {$ope_mode eq "flow"} {
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$ope_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$ope_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$ope_mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# DERATES
# The SRAM views are typical only, so they carry 10% instead of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap macro $typical_only_macros {string cat */ $macro}]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap macro $typical_only_macros {string cat */ $macro}]]
