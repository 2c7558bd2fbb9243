source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/$block/setup.tcl

# The constraints are read as for a timing view: without input drivers,
# because the timing model would count the driving cell into every arc, and
# without the flow's setup exceptions on the test inputs, so that the view
# has setup arcs on scan_en and the scan inputs.
set ::ope_views 1

load_stage $::env(VIEW_STAGE)
set built [expr {$::env(VIEW_STAGE) ni {floorplan place}}]
if {$built} {
  set ::clock_tree_built 1
}
read_constraints
if {$built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed stage is extracted; the SPEF goes to a file of this corner's own
# session, since the views are written one corner a session.
if {$::env(VIEW_STAGE) in {route eco final}} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $build_dir/views/${top_module}_$main_corner.spef
  write_spef $spef
  read_spef -corner $main_corner $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $main_corner -library_name ${top_module}_$main_corner \
  $build_dir/views/${top_module}_$main_corner.lib
if {$::env(WRITE_ABSTRACT) == 1} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$top_module.lef
}
