# DESIGN SESSION
set block      $::env(BLOCK)
set build_dir  $::env(BUILD_DIR)
set flow_dir   $::env(FLOW_DIR)
set corners    $::env(CORNERS)
set main_corner [lindex $corners 0]

foreach lef $::env(LEFS) {
  read_lef $lef
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# The resizer and the tree builder may use neither the kit's barred sizes nor
# flops without a scan twin.
proc load_netlist {netlist top} {
  read_verilog $netlist
  link_design $top
  set_dont_use $::env(LAYOUT_DONT_USE)
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  set_dont_use $::env(LAYOUT_DONT_USE)
}

# PARASITICS
# Clock wires are estimated on M5, which the trees use, in place of the
# platform's mean figure, which is two and a half times as resistive.
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# CONSTRAINTS
# Derates are applied here as well as in the SDC, so that a partial SDC never
# times the layout without them. Only typical views exist for the SRAMs.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach macro $::env(TYPICAL_ONLY_MACROS) {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
      set_timing_derate -cell_delay -early 0.90 $cells
      set_timing_derate -cell_delay -late 1.10 $cells
    }
  }
  foreach {clock setup} $::env(SETUP_UNCERTAINTY) {
    set clocks [get_clocks -quiet $clock]
    if {[llength $clocks]} {
      set_clock_uncertainty -setup $setup $clocks
    }
  }
  set_parasitics
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  write_verilog $::build_dir/$stage.v
}

proc block_setting {name} {
  return [dict get $::block_settings $name]
}
