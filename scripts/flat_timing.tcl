# Flat timing of the top with the partitions' own netlists and parasitics in
# place of their timing views, one corner and one mode a session.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ope_top

# PARASITICS
set partitions [get_cells -filter "ref_name == ope_part" *]
if {[llength $partitions] != 4} {
  error "flat timing: [llength $partitions] partition instances, expected 4"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PART_SPEF)
}

# CONSTRAINTS
# The top's mode SDC times the whole die. The partition's SRAMs have typical
# views only, so they get the same derates as the top's staging SRAMs.
set ::clock_tree_built 1
read_sdc constraints/ope_top/$mode.sdc
set_propagated_clock [all_clocks]
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  set cells [get_lib_cells */$macro]
  set_timing_derate -cell_delay -early 0.90 $cells
  set_timing_derate -cell_delay -late 1.10 $cells
}

# REPORTS
set report [open $out w]
puts $report "flat $mode $corner setup [format %.1f [worst_slack -max]] ps"
puts $report "flat $mode $corner hold [format %.1f [worst_slack -min]] ps"
close $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $out.paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out.paths
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $out.paths
