set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30.0
set clock_tree_options {}
set clock_macro_pins {fakeram_256x128 clk}

# PARTITION INSERTION DELAY
# The tree builder balances each partition's clock pin against the insertion
# delay in its timing view, so the figure is read here to be reported beside
# the tree's own latency.
set view [open $::env(PART_VIEW)]
set view_text [read $view]
close $view
if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.eE+-]+)} \
    $view_text -> partition_insertion]} {
  error "clock: no max_clock_tree_path in $::env(PART_VIEW)"
}
set clock_macro_insertion [list ope_part clk_core $partition_insertion]
