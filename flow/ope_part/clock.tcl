set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25.0
set clock_tree_options {}
set clock_macro_pins {fakeregfile_128x64 {rclk wclk}}

