set outline_channel 12.0
set outline_spine 20.0
set outline_feeder_band 40.0
set outline_fifo_band 24.0
set outline_fifo_slice_share 0.7
set outline_sram_channel 20.0
set outline_sram_back_gap 2.16
set outline_margin 1.08
