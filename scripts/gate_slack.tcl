source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/$block/setup.tcl

load_stage $::env(GATE_STAGE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_gates $::env(GATE_REPORT)
