# Setup and hold repair on extracted parasitics after detailed routing. The
# layout tool routes and extracts again after each round and undoes rounds
# that lose. Where the block asks for it, hold repair pads only the ends that
# miss the margin, not those that meet it narrowly.
set hold_args {}
if {[info exists hold_missed_only] && $hold_missed_only} {
  set hold_args [list -hold_missed_only]
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $hold_args \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Violations that the repair's last routing left, or empty where no round
# routed anything.
if {[catch {detailed_route_num_drvs} ::repair_violations]} {
  set ::repair_violations ""
}
