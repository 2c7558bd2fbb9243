# Writes one mode's constraints, as the timer reads them on the routed
# level, for the hand-off: plain SDC without the project's helper scripts.
source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/$block/setup.tcl

load_stage $::env(MODE_STAGE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_OUT)
