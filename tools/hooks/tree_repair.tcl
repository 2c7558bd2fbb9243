# Setup and hold repair on the placed tree. Where the block asks for it, hold
# repair pads only the ends that miss the margin.
set hold_options {}
if {[info exists hold_missed_only] && $hold_missed_only} {
  set hold_options [list -hold_missed_only]
}
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_options
