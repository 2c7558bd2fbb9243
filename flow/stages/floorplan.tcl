source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/region.tcl
source $flow_dir/$block/setup.tcl

load_netlist $::env(NETLIST) $top_module
read_constraints

source $flow_dir/$block/floorplan.tcl

save_stage floorplan
report_stage floorplan
