source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/$block/setup.tcl

# An optional setting, empty where it is not given.
proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# DESIGN
# A database brings its placement, so that the parasitics can be estimated
# when no SPEF is given. A netlist alone needs a SPEF.
set odb_file [setting POWER_ODB]
set netlist_file [setting POWER_NETLIST]
set spef_file [setting POWER_SPEF]
if {$odb_file ne ""} {
  read_db $odb_file
  set design_file $odb_file
} elseif {$netlist_file ne ""} {
  read_verilog $netlist_file
  link_design $top_module
  set design_file $netlist_file
} else {
  error "power: neither POWER_ODB nor POWER_NETLIST is set"
}
read_sdc $::env(POWER_SDC)

# PARASITICS
set propagated [expr {[setting POWER_PROPAGATED] eq "1"}]
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted:$spef_file"
} elseif {$odb_file ne ""} {
  set_parasitics
  estimate_parasitics -placement
  set parasitics "estimated-from-placement"
} else {
  error "power: a netlist without a database needs POWER_SPEF"
}

# INSTANCES
# SRAMs and hardened partitions are left out of the standard-cell figure.
# Their own power is reported beside it.
set macro_masters $::env(POWER_MACROS)
set cells {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set sta_inst [sta::find_instance $name]
  if {$sta_inst == "NULL"} {
    error "power: instance $name is not in the timing graph"
  }
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros $sta_inst
  } else {
    lappend cells $name $sta_inst
  }
}
set scene [sta::cmd_scene]

set report [open $::env(POWER_REPORT) w]
puts $report [format "level %s corner %s parasitics %s clocks %s design %s sdc %s instances %d macros %d" \
  $block $main_corner $parasitics [expr {$propagated ? "propagated" : "ideal"}] $design_file $::env(POWER_SDC) \
  [expr {[llength $cells] / 2 + [llength $macros]}] [llength $macros]]

# CLOCK RATES
# The power of clock pins comes from the SDC's clocks, not from the activity
# file. Each clock is therefore defined anew at the rate that its port
# toggled in the window, because a partition's port carries the clock of its
# root gate, which is stopped while the partition is idle. The clocks stay
# ideal before the tree is built, where the wire to every sink would
# otherwise give the clock pins slews of nanoseconds.
proc apply_clock_rates {clocks_file scope} {
  set rates [dict create]
  set toggle_file [open $clocks_file]
  foreach line [split [read $toggle_file] "\n"] {
    lassign [split $line "\t"] file_scope port toggles high duration
    if {$file_scope eq $scope} {
      dict set rates $port [list $toggles $duration]
    }
  }
  close $toggle_file
  set text {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} {
      continue
    }
    set port [get_full_name [lindex $sources 0]]
    if {![dict exists $rates $port]} {
      error "power: no toggles of $scope/$port in $clocks_file"
    }
    lassign [dict get $rates $port] toggles duration
    if {$toggles == 0} {
      set period 1e12
      lappend text "${name}_ps stopped"
    } else {
      set period [expr {2.0 * $duration / $toggles}]
      lappend text ${name}_ps [format %.1f $period]
    }
    create_clock -name $name -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports $port]
  }
  if {$::propagated} {
    set_propagated_clock [all_clocks]
  }
  return [join $text]
}

# ACTIVITY AND POWER
# Every activity file names every net of the level, so each one replaces the
# whole annotation of the one before.
set instances_run $::env(POWER_INSTANCES_RUN)
set best_total -1.0
foreach {run copy saif scope} $::env(POWER_JOBS) {
  if {![file exists $saif]} {
    error "power: no activity file $saif"
  }
  read_saif -scope $scope $saif
  set clock_text [apply_clock_rates [file rootname $saif].clocks $scope]
  with_output_to_variable annotation { report_activity_annotation }
  set counts [dict create]
  foreach {-> source count} [regexp -all -inline -line {^\s*([a-z_]+)\s+([0-9]+)\s*$} $annotation] {
    dict set counts $source $count
  }
  if {![dict exists $counts unannotated]} {
    error "power: no annotation count for $saif\n$annotation"
  }
  set pins 0
  foreach source [dict keys $counts] {
    incr pins [dict get $counts $source]
  }
  set annotated [expr {$pins - [dict get $counts unannotated]}]

  set internal 0.0
  set switching 0.0
  set leakage 0.0
  set figures {}
  set units [dict create]
  foreach {name inst} $cells {
    lassign [sta::instance_power $inst $scene] inst_internal inst_switching inst_leakage
    set internal [expr {$internal + $inst_internal}]
    set switching [expr {$switching + $inst_switching}]
    set leakage [expr {$leakage + $inst_leakage}]
    if {$run eq $instances_run} {
      lappend figures $name $inst_internal $inst_switching $inst_leakage
    }
    # Cells that synthesis named after no module are counted as "other".
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
      set unit other
    }
    if {![dict exists $units $unit]} {
      dict set units $unit 0.0
    }
    dict set units $unit [expr {[dict get $units $unit] + $inst_internal + $inst_switching + $inst_leakage}]
  }
  set macro_power 0.0
  foreach inst $macros {
    set macro_power [expr {$macro_power + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  set total [expr {$internal + $switching + $leakage}]
  puts $report [format "job %s copy %s saif %s scope %s pins %d annotated %d annotated_pct %.2f internal_mw %.4f switching_mw %.4f leakage_mw %.4f total_mw %.4f macro_mw %.4f %s" \
    $run $copy $saif $scope $pins $annotated [expr {100.0 * $annotated / max($pins, 1)}] \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] \
    [expr {1e3 * $macro_power}] $clock_text]
  foreach unit [lsort [dict keys $units]] {
    puts $report [format "unit %s copy %s name %s total_mw %.4f" $run $copy $unit [expr {1e3 * [dict get $units $unit]}]]
  }
  puts [format "power %s %s %s: %.3f mW standard cells, activity on %d of %d pins" \
    $block $run $copy [expr {1e3 * $total}] $annotated $pins]
  if {$run eq $instances_run && $total > $best_total} {
    set best_total $total
    set best_figures $figures
    set best_copy $copy
  }
  report_power
}
close $report

# FULL-LOAD POWER BY INSTANCE
# The copy of highest power gives the figures of a partition, which the IR
# estimate spreads over its cells.
if {![info exists best_figures]} {
  error "power: no job of run $instances_run"
}
set table [open $::env(POWER_INSTANCES) w]
puts $table "# run $instances_run copy $best_copy corner $main_corner, milliwatts: instance internal switching leakage"
foreach {name inst_internal inst_switching inst_leakage} $best_figures {
  puts $table [format "%s\t%.6g\t%.6g\t%.6g" $name [expr {1e3 * $inst_internal}] [expr {1e3 * $inst_switching}] \
    [expr {1e3 * $inst_leakage}]]
}
close $table
