# Timing of scan_en in the shift mode, one level and one corner a session:
# how many test-enable pins the port reaches in the netlist, how many of them
# the timer checks from the port for setup and for hold, and the worst slack
# of each. A test-enable pin is the SE pin of a scan flop or a clock gate, and
# at the top with the partitions as timing views a partition's scan_en pin.
# The levels are the partition alone and the top as sign-off reads them
# (netlist, its parasitics and the partitions' views), and the whole die
# flat, with each partition's own netlist and parasitics.
set level $::env(SE_LEVEL)
set corner $::env(SE_CORNER)
set out $::env(SE_OUT)

foreach lib $::env(SE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SE_NETLISTS) {
  read_verilog $netlist
}
if {$level eq "ope_part"} {
  link_design ope_part
} else {
  link_design ope_top
}

# PARASITICS
read_spef $::env(SE_SPEF)
if {$level eq "flat"} {
  set partitions [get_cells -filter "ref_name == ope_part" *]
  if {[llength $partitions] != 4} {
    error "scan enable timing: [llength $partitions] partition instances, expected 4"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(SE_PART_SPEF)
  }
}

# CONSTRAINTS
# The level's own shift mode; flat, the top's, with the derates of the
# partition's typical-only SRAMs added as in the flat timing.
set ::clock_tree_built 1
if {$level eq "ope_part"} {
  read_sdc constraints/ope_part/shift.sdc
} else {
  read_sdc constraints/ope_top/shift.sdc
}
set_propagated_clock [all_clocks]
if {$level eq "flat"} {
  set cells [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -cell_delay -early 0.90 $cells
  set_timing_derate -cell_delay -late 1.10 $cells
}

# TEST-ENABLE PINS
# Every SE pin of a leaf cell, at any depth, and at the top the partitions'
# scan_en pins. The scan plan puts every one of them on scan_en, so each is
# to be timed from the port.
set expected {}
foreach pin [get_pins -hierarchical */SE] {
  dict set expected [get_full_name $pin] 1
}
if {$level eq "ope_top"} {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ope_part" *] -filter "name == scan_en"] {
    dict set expected [get_full_name $pin] 1
  }
}

# TIMED PATHS
# The worst path to each endpoint that a path from the port reaches, in each
# path group; an endpoint is counted once, whatever the groups that time it.
set report [open $out w]
puts $report "scan_en $level $corner enable pins [dict size $expected]"
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set timed {}
  set others {}
  set worst ""
  foreach path_end $ends {
    set pin [get_full_name [$path_end pin]]
    if {[dict exists $expected $pin]} {
      dict set timed $pin 1
    } else {
      dict set others $pin 1
    }
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  if {$worst eq ""} {
    puts $report "scan_en $level $corner $check timed [dict size $timed] other [dict size $others] worst none"
  } else {
    puts $report [format "scan_en %s %s %s timed %d other %d worst %.1f ps at %s" \
      $level $corner $check [dict size $timed] [dict size $others] [sta::time_sta_ui $worst] $worst_pin]
  }
}
close $report
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -digits 1 > $out.paths
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -digits 1 >> $out.paths
