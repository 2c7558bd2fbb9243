set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25.0
set clock_tree_options {}
set clock_macro_pins {fakeregfile_128x64 {rclk wclk}}


# The SRAMs' buffers hang one level above the leaves' inputs, because fed
# beside a leaf their clock pins came 30 to 40 ps after the registers.
set macro_tap_levels 2
