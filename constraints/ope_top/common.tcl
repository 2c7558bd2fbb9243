source /opt/signoff/sdc.tcl

# CLOCKS
if {$ope_mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
  set core_setup_margin 300
  set fabric_setup_margin 300
} else {
  set core_period 714
  set fabric_period 1000
  set core_setup_margin 21.5
  set fabric_setup_margin 30
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]
set_clock_uncertainty -setup $core_setup_margin [get_clocks clk_core]
set_clock_uncertainty -setup $fabric_setup_margin [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

set typical_only_macros {fakeram_256x128}
source constraints/modes.tcl

# STREAM PORTS
if {$ope_mode eq "shift"} {
  set port_budget 4000
} else {
  set port_budget 400
}
set stream_inputs [get_ports {in_valid in_last in_data[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_last out_data[*]}]
if {![info exists ::ope_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set fabric_outside [at_mean_arrival clk_fab]
set_input_delay {*}$fabric_outside -max $port_budget $stream_inputs
set_input_delay {*}$fabric_outside -min 0 $stream_inputs
set_output_delay {*}$fabric_outside -max $port_budget $stream_outputs
set_output_delay {*}$fabric_outside -min 0 $stream_outputs

# TEST PORTS
set core_chains {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set fabric_scan_in [get_ports {scan_in[38] scan_in[39]}]
set fabric_scan_out [get_ports {scan_out[38] scan_out[39]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max $port_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]

# The flow times scan_en and the scan inputs at the functional period, where
# their only budget is the shift mode's at 10 ns. Their setup paths are left
# out of the flow, which still builds the enable tree and repairs hold. The
# timing views keep them, so that a level above times its side of these
# paths against the view's pins in its shift mode.
if {$ope_mode eq "flow" && ![info exists ::ope_views]} {
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
}
set_input_delay {*}$core_outside -max $port_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $port_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max $port_budget $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max $port_budget $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# In the functional and capture modes scan_en is held at 0, so no scan input
# is taken through a flop's SI pin, and only the hold checks of those paths
# stay. The equivalence proofs of both routed netlists against the RTL, with
# scan_en at 0 and the scan outputs left out, show that no register then
# depends on a scan input.
if {$ope_mode in {func capture}} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Scan outputs are observed only while shifting. In the other modes the last
# flop of a chain toggles with functional data that nothing samples, so only
# their hold check is kept there.
if {$ope_mode ne "shift"} {
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# RESETS
# Both reset ports are asynchronous and reach the reset synchronizers, the
# two-flop synchronizer of the core reset into clk_fab, and through the fabric
# synchronizer's clear the stream outputs that fall with the reset. They get
# a bound of one core period instead of a budget.
set reset_ports [get_ports {rst_core_n rst_fab_n}]
set_max_delay 714 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Both resets stay released while the chains shift and capture, as the scan
# shift simulation holds them. A test-mode reset acts through the bypass at
# once and is released only with the clocks stopped or with scan_mode back at
# 0, so the test modes hold both ports inactive.
if {$ope_mode in {shift capture}} {
  set_case_analysis 1 $reset_ports
}

# CLOCK CROSSINGS
# The stream FIFOs, the reset handshake and the engine-ready flag cross between
# the asynchronous clocks through synchronizers or synchronizer-qualified FIFO
# words. A bound of one core period keeps the skew between the bits of a Gray
# pointer and the age of a FIFO word below one destination cycle.
#
# scan_en, given against clk_core, serves the registers of both clocks. In
# the shift mode, which times it, the tester runs both clocks in phase at
# 10 ns and gives scan_en its budget against that one cycle, so its paths to
# the clk_fab registers are timed as within one cycle, setup and hold, and
# the crossings' bounds start at the registers that cross.
if {$ope_mode eq "shift"} {
  set core_crossing [all_registers -clock clk_core]
  set fabric_crossing [all_registers -clock clk_fab]
} else {
  set core_crossing [get_clocks clk_core]
  set fabric_crossing [get_clocks clk_fab]
}
set_max_delay 714 -ignore_clock_latency -from $core_crossing -to [get_clocks clk_fab]
set_max_delay 714 -ignore_clock_latency -from $fabric_crossing -to [get_clocks clk_core]
set_false_path -hold -from $core_crossing -to [get_clocks clk_fab]
set_false_path -hold -from $fabric_crossing -to [get_clocks clk_core]
