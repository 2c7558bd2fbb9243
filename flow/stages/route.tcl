source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/$block/setup.tcl

load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
open_summary $build_dir/reports/route_summary.txt

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
worst_slacks "groute"
report_stage groute_raw

# REPAIR ON GLOBAL ROUTES
# Where the block asks for it, hold is repaired here too; otherwise it waits
# for the repair on extracted parasitics after the detailed route.
global_route -start_incremental
repair_design
if {$groute_hold_repair} {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
} else {
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
worst_slacks "grepair"
save_stage groute
report_stage groute

if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "groute"} {
  exit
}

# DETAILED ROUTE
set route_top [lindex [split $signal_layers -] end]
set route_bottom [lindex [split $signal_layers -] 0]
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer $route_bottom -top_routing_layer $route_top -verbose 1
source $::env(TOOL_HOOKS)/routed_repair.tcl

# FILL
# Plain fillers only: decap cells dropped in after routing can break the
# spacing to wires already on M1.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's
# patches from the session.
save_stage route
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
worst_slacks "route"
report_stage route

# CLOCK TREES
report_latencies $build_dir/reports/route_clock.txt
# ROUTER VIOLATIONS
# The repair's last routing, where it routed, else the first detailed route.
if {$::repair_violations ne ""} {
  set violations $::repair_violations
} else {
  set violations [llength [regexp -all -inline -line {^\s*violation type} \
    [read [open $build_dir/reports/route_drc.rpt]]]]
}
note "router violations: $violations"
note_unrouted
