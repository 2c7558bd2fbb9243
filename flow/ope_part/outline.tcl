# Growth is the routed partition's (run P10): scan swap 1.12 times the
# synthesized cell area, then tree, repair and hold 1.054 times that. The
# aim lies a little above 57%, because the die goal of 24,900 um2 holds at
# that area only from about 57.3% up.
set outline_target_util 0.587
set outline_scan_growth 1.12
set outline_repair_growth 1.054
set outline_tap_share 0.006
set outline_bank_columns 4
set outline_bank_rows 2
set outline_bank_pitch 33.75
set outline_back_gap 2.16
set outline_min_channel 20.0
set outline_margin 1.08

# Top that the height is chosen for
set outline_top_aspect 2.0
set outline_top_band 140.0
set outline_top_channel 12.0
