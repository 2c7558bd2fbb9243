proc report_stage {stage} {
  file mkdir $::build_dir/reports
  set file $::build_dir/reports/$stage.txt
  set corner $::main_corner
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded -digits 1 > $file
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  report_design_area >> $file
}

# STAGE SUMMARIES
proc open_summary {path} {
  file mkdir [file dirname $path]
  set ::summary_file $path
  close [open $path w]
}

proc note {text} {
  set file [open $::summary_file a]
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

proc report_latencies {path} {
  close [open $path w]
  foreach corner $::corners {
    set file [open $path a]
    puts $file "== corner $corner"
    close $file
    report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $path
  }
}

# Signal nets with two or more pins and no wire; the first ten are named.
proc note_unrouted {} {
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
}

# Setup slack at the enable of each clock gate, worst first, at every corner.
proc report_gates {path} {
  set gates {}
  foreach inst [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $inst ref_name]]} {
      lappend gates [get_full_name $inst]
    }
  }
  close [open $path w]
  foreach corner $::corners {
    set rows {}
    foreach gate $gates {
      set ends [find_timing_paths -to [get_pins $gate/ENA] -path_delay max -corner $corner]
      if {[llength $ends] == 0} {
        error "no timed path to the enable of $gate"
      }
      lappend rows [list [get_property [lindex $ends 0] slack] $gate]
    }
    set file [open $path a]
    puts $file "== corner $corner, setup slack at the enable of each clock gate"
    foreach row [lsort -real -index 0 $rows] {
      puts $file [format "%8.1f  %s" {*}$row]
    }
    close $file
  }
}
