source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/$block/setup.tcl

load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
file mkdir $build_dir/reports
set route_report $build_dir/reports/route_summary.txt
close [open $route_report w]

proc note {text} {
  set file [open $::route_report a]
  puts $file $text
  close $file
  puts $text
}

proc worst_slacks {label} {
  foreach corner $::corners {
    note [format "%-9s %-3s setup %8.1f ps  hold %8.1f ps  setup_tns %10.1f ps  hold_tns %10.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
      [total_negative_slack -corner $corner -max] [total_negative_slack -corner $corner -min]]
  }
}

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
worst_slacks "groute"
report_stage groute_raw

# REPAIR ON GLOBAL ROUTES
# Hold is repaired here too, because the detailed route changes little of
# what the global route sees and no repair runs after it in this stage.
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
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
set clock_report $build_dir/reports/route_clock.txt
close [open $clock_report w]
foreach corner $corners {
  set file [open $clock_report a]
  puts $file "== corner $corner"
  close $file
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $clock_report
}
set violations [llength [regexp -all -inline -line {^\s*violation type} \
  [read [open $build_dir/reports/route_drc.rpt]]]]
note "router violations: $violations"

# UNROUTED NETS
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] == "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      note "unrouted: [$net getName]"
    }
  }
}
note "unrouted nets: $unrouted"
