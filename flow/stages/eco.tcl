source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/$block/setup.tcl

# The routed layout is repaired once more against the constraints of one
# sign-off mode, with the block's own margins for this round.
load_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
open_summary $build_dir/reports/eco_summary.txt
note "eco constraints: $::env(SDC_FILE)"

# REPAIR
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin
remove_fillers
source $::env(TOOL_HOOKS)/routed_repair.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage eco
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
worst_slacks "eco"
report_stage eco

# CLOCK TREES AND ROUTING
# Where no round of the repair routed anything, the wires are the routed
# stage's, and so is its count of router violations.
report_latencies $build_dir/reports/eco_clock.txt
if {$::repair_violations ne ""} {
  set violations $::repair_violations
} else {
  set summary [read [open $build_dir/reports/route_summary.txt]]
  if {![regexp -line {^router violations: (\d+)$} $summary -> violations]} {
    error "no router violation count in the routed stage's summary"
  }
}
note "router violations: $violations"
note_unrouted
