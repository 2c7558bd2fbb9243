# TEST CONTROLS
# Each mode holds the test inputs at their mode values. The flow leaves
# scan_en free, so that shift paths get hold repair too, and holds the static
# scan_mode at 0, because its paths through the reset bypass exist in no mode.
if {$ope_mode eq "flow"} {
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$ope_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$ope_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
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
