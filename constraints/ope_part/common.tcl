source /opt/signoff/sdc.tcl

# CLOCK
if {$ope_mode eq "shift"} {
  set core_period 10000
  set core_setup_margin 300
} else {
  set core_period 714
  set core_setup_margin 21.5
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

set typical_only_macros {fakeregfile_128x64}
source constraints/modes.tcl

# SPINE PORTS
# The top's spine register and wire take 55% of the period, so every port
# keeps 45% inside the partition for its pin-to-register path.
if {$ope_mode eq "shift"} {
  set port_budget 5500
} else {
  set port_budget 393
}
set spine_inputs [get_ports {rst_core_n cfg_valid cfg_negate cfg_relu act_valid act_enable[*] act_row[*] act_value[*] act_last act_end wgt_valid wgt_enable[*] wgt_column[*] wgt_value[*] wgt_last res_ready}]
set spine_outputs [get_ports {cfg_credit act_credit wgt_credit res_valid res_data[*] res_last sts_*}]
if {![info exists ::ope_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $port_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $port_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# TEST PORTS
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# The flow times scan_en and the scan inputs at the functional period, where
# their only budget is the shift mode's at 10 ns. Their setup paths are left
# out of the flow, which still builds the enable tree and repairs hold. The
# timing views keep them, so that a level above times its side of these
# paths against the view's pins in its shift mode.
if {$ope_mode eq "flow" && ![info exists ::ope_views]} {
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
}
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan outputs are observed only while shifting. In the other modes the last
# flop of a chain toggles with functional data that nothing samples, so only
# their hold check is kept there.
if {$ope_mode ne "shift"} {
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
