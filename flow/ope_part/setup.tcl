set top_module ope_part
set signal_layers M2-M6
set clock_layers M4-M6
set pin_hor_layer M4
set pin_ver_layers {M3 M5}
set macro_halo {1.08 0.54}
set tap_distance 25
set place_density 0.65
set max_fanout 24
set setup_repair_margin 0.0

# The channel regions hold only the banks' registers, so they are released
# after the first placement to let the logic between those registers in.
set region_release first

set scan_enable_port scan_en
set scan_in_bus scan_in
set scan_out_bus scan_out
set scan_chains {clk_core {0 1 2 3 4 5 6 7}}
set scan_exclude {}
set scan_first_stage {*stage1_q*}
set scan_restitch 1
set scan_row_band 0
set pin_exclude {left:* right:* top:*}
set repin_after_placement 1

# ROUTING
# M2 loses a quarter more of its tracks than the layers above, because the
# pins of the cells and the follow-pin rails crowd it.
set route_adjustments {M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# REPAIR MARGINS
# The hold margin covers the few picoseconds by which flat timing at the top
# reads hold inside the partition worse than the partition alone.
set setup_margin 0.0
set hold_margin 10.0
set groute_hold_repair 1
