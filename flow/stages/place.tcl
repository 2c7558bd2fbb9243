source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/region.tcl
source $flow_dir/$block/setup.tcl

load_stage floorplan
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
file mkdir $build_dir/reports

# FIRST PLACEMENT
global_placement -skip_io -density $place_density

if {$region_release eq "first"} {
  puts "regions released: [region_release]"
}

# SCAN STITCH
scan_stitch $scan_chains $scan_in_bus $scan_out_bus $scan_first_stage $build_dir/reports/scan_chains.txt $scan_row_band

# PINS
if {$repin_after_placement} {
  set exclude_args {}
  foreach side $pin_exclude {
    lappend exclude_args -exclude $side
  }
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layers {*}$exclude_args
}

# PORT BUFFERS AND DESIGN REPAIR
buffer_ports -inputs -outputs
if {$scan_restitch} {
  set scan_ends [scan_unstitch $scan_chains $scan_in_bus $scan_out_bus]
}
estimate_parasitics -placement
repair_design

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -routability_driven -density $place_density
if {$region_release eq "timing"} {
  puts "regions released: [region_release]"
}
if {$scan_restitch} {
  scan_restitch $scan_chains $scan_ends $scan_first_stage $build_dir/reports/scan_chains.txt $scan_row_band
}
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Sizing, threshold swaps and buffering on the placed netlist, so that the
# placed slack shows what the RTL leaves and not what repair would fix anyway.
repair_timing -setup -setup_margin $setup_repair_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage place
report_stage place
