# SETTINGS FROM MAKE
set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set rtl_files  $::env(SYNTH_FILES)
set inc_dirs   $::env(SYNTH_INCLUDES)
set boxes      $::env(SYNTH_BLACKBOXES)
set keep_mods  $::env(SYNTH_KEEP)
set sdc_file   $::env(SYNTH_SDC)
set resets     $::env(SYNTH_RESETS)

set_thread_count $::env(THREADS)

# LIBRARIES
# RVT comes first so that flops and clock buffers default to it; the macros come
# last because the first library sets the time unit (ps) for every option below.
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEFS)
read_lef -library $::env(MACRO_LEFS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS_SS) {
  read_liberty $lib
}

# CELL RESTRICTIONS
set_dont_use -quiet $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# REGISTERS AND HIERARCHY
# Registers keep their names, their polarity and their count, so that the
# rtl check can pair them; this has to hold from the first netlist that sizes
# the floorplan, because it adds about 5% of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $resets]} {
  set_reset_inputs $resets
}
if {[llength $keep_mods]} {
  set_keep_hierarchy -in_place {*}$keep_mods
}

# THRESHOLD MIX
# The leakiest twin of a cell is priced up, to hold SLVT under the
# specification's share of cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# SOURCES
set rtl_args [list -top $top]
foreach dir $inc_dirs {
  lappend rtl_args -include $dir
}
foreach box $boxes {
  lappend rtl_args -blackbox $box
}
read_rtl {*}$rtl_args {*}$rtl_files
link_design $top

# CONSTRAINTS
# The block's SDC sources the sign-off helpers and the project's mode file,
# so both folders are opened to it. A constraint line that cannot run is
# only a warning (SDC-002) here; tools.mk fails the run on one.
set sdc_args {}
foreach dir $::env(SYNTH_SDC_DIRS) {
  lappend sdc_args -read_dir $dir
}
read_sdc {*}$sdc_args $sdc_file

# SYNTHESIS
# SYNTH_STAGES names a folder for the inner stages, which guide the
# equivalence check and leave the netlist as it is.
set synth_args [list -effort $::env(SYNTH_EFFORT)]
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  lappend synth_args -stages $::env(SYNTH_STAGES)
}
synthesize {*}$synth_args

# OUTPUTS
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v

# CONSTRAINTS IN USE
# After the netlist is written, the log shows that the mode file applied: no
# path is timed through scan_mode (its case analysis), and the worst slack
# changes when the derates are taken off.
if {[llength [get_ports -quiet scan_mode]]} {
  puts "constraints: paths through scan_mode, which the flow mode holds at 0:"
  report_checks -through [get_ports scan_mode] -format end
} else {
  puts "constraints: the design has no scan_mode port"
}
puts "constraints: worst setup slack with the derates:"
report_worst_slack -max -digits 1
unset_timing_derate
puts "constraints: worst setup slack with the derates taken off:"
report_worst_slack -max -digits 1
