source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/$block/setup.tcl

set stage $::env(IR_STAGE)
set supply $::env(IR_SUPPLY_V)
set load_factor $::env(IR_LOAD_FACTOR)
set activity $::env(IR_ACTIVITY)
set power_file [expr {[info exists ::env(IR_POWER_FILE)] ? $::env(IR_POWER_FILE) : ""}]
if {[info exists ::env(IR_REPORT)] && $::env(IR_REPORT) ne ""} {
  set report_file $::env(IR_REPORT)
  set out_dir [file rootname $report_file]
} else {
  set report_file $build_dir/ir_estimate.txt
  set out_dir $build_dir/ir
}
file mkdir $out_dir

load_stage $stage
read_constraints

# Flops added by the scan swap are joined to the supplies here, because the
# floorplan swaps them after its own global_connect.
global_connect

# The platform gives M8 and M9 no resistance, which stops the analysis.
# They get the extraction rules' figures, which like the platform's other
# layers are kilohms per micron of a default-width wire (0.34 and 0.36 ohm
# a square).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# LIMIT FROM THE SPECIFICATION
set limits [open $::env(IR_LIMITS)]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read $limits] -> limit_pct]} {
  error "ir: no ir_drop_pct in $::env(IR_LIMITS)"
}
close $limits

# MACRO POWER
# Each SRAM draws its full-load figure. A partition draws what its own
# estimate reported, which already holds the load factor.
set macro_mw [dict create]
foreach {master mw} $::env(IR_MACRO_MW) {
  dict set macro_mw $master [expr {$mw * $load_factor}]
}
if {[info exists ::env(IR_PART_REPORT)] && $::env(IR_PART_REPORT) ne ""} {
  set part_report [open $::env(IR_PART_REPORT)]
  set text [read $part_report]
  close $part_report
  if {![regexp -line {^block (\S+) .* limit_pct ([0-9.]+) .* total_mw ([0-9.eE+-]+)} $text -> part_master part_limit_pct part_mw]} {
    error "ir: no total power in $::env(IR_PART_REPORT)"
  }
  dict set macro_mw $part_master $part_mw
  set part_drops [dict create]
  foreach {-> net drop_mv} [regexp -all -inline -line {^(VDD|VSS)\s+([0-9.]+)} $text] {
    dict set part_drops $net $drop_mv
  }
}

# CELL POWER
# Every net toggles at the stated activity per clk_core cycle and every
# clock at its own rate, unless IR_POWER_FILE gives each cell its full-load
# power from the power figures of the same stage. Those figures are taken at
# the typical corner, which draws more than the slow one, so the estimate
# errs high. Either way the result is scaled by the load factor cell by cell.
set scene [sta::cmd_scene]
set block_db [ord::get_db_block]
if {$power_file eq ""} {
  set_power_activity -global -activity $activity
  set power_text [format "activity %.2f on every net" $activity]
} else {
  set figures_file [open $power_file]
  set figure_header [gets $figures_file]
  set cell_figures [dict create]
  while {[gets $figures_file line] >= 0} {
    lassign [split $line "\t"] name internal switching leakage
    dict set cell_figures $name [list [expr {1e-3 * $internal}] [expr {1e-3 * $switching}] \
      [expr {1e-3 * $leakage}] [expr {1e-3 * ($internal + $switching + $leakage)}]]
  }
  close $figures_file
  if {[dict size $cell_figures] == 0} {
    error "ir: no cell figures in $power_file"
  }
  set activity_name [lindex [regexp -inline {run (\S+)} $figure_header] 1]
  set power_text "[string trimleft $figure_header {# }] from $power_file"
}

# Internal, switching, leakage and total power of a cell in watts.
proc cell_power {name} {
  if {$::power_file eq ""} {
    return [sta::instance_power [sta::find_instance $name] $::scene]
  }
  if {![dict exists $::cell_figures $name]} {
    error "ir: $name has no figure in $::power_file, which must come from the $::stage stage"
  }
  return [dict get $::cell_figures $name]
}

# CLOCK NETS WITHOUT A TREE
# Before the tree is built, a clock gate drives every clock pin behind it
# alone, and a root gate at the top drives a partition's whole clock pin. Its
# switching power is moved to the sinks of its clock net, where the tree's
# buffers will draw it. Left on the gate, over a milliwatt lands on one cell's
# M1 rails and the drop there says nothing about the grid.
set sink_mw [dict create]
set driver_mw [dict create]
set moved_mw 0.0
set moved_nets 0
if {$stage in {floorplan place}} {
  foreach sta_net [sta::find_all_clk_nets] {
    set net_name [get_full_name $sta_net]
    set net [$block_db findNet $net_name]
    if {$net == "NULL"} {
      error "ir: clock net $net_name not in the database"
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks [[$iterm getInst] getName]
      }
    }
    if {$driver eq "" || [llength $sinks] == 0 || [dict exists $driver_mw $driver]} {
      continue
    }
    set mw [expr {1e3 * $load_factor * [lindex [cell_power $driver] 1]}]
    dict set driver_mw $driver $mw
    foreach sink $sinks {
      set share [expr {$mw / [llength $sinks]}]
      if {[dict exists $sink_mw $sink]} {
        set share [expr {$share + [dict get $sink_mw $sink]}]
      }
      dict set sink_mw $sink $share
    }
    set moved_mw [expr {$moved_mw + $mw}]
    incr moved_nets
  }
}

set cell_mw 0.0
set macros_mw 0.0
set cells 0
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $macro_mw $master]} {
    set mw [dict get $macro_mw $master]
    if {[dict exists $sink_mw $name]} {
      set mw [expr {$mw + [dict get $sink_mw $name]}]
    }
    set macros_mw [expr {$macros_mw + $mw}]
  } else {
    set sta_inst [sta::find_instance $name]
    if {$sta_inst == "NULL"} {
      continue
    }
    set mw [expr {1e3 * $load_factor * [lindex [cell_power $name] 3]}]
    if {[dict exists $driver_mw $name]} {
      set mw [expr {$mw - [dict get $driver_mw $name]}]
    }
    if {[dict exists $sink_mw $name]} {
      set mw [expr {$mw + [dict get $sink_mw $name]}]
    }
    if {$mw <= 0.0} {
      continue
    }
    set cell_mw [expr {$cell_mw + $mw}]
    incr cells
  }
  set_pdnsim_inst_power -inst $name -power [expr {$mw * 1e-3}]
}
foreach master [dict keys $macro_mw] {
  set count 0
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      incr count
    }
  }
  if {$count == 0} {
    error "ir: no instance of $master"
  }
}
set total_mw [expr {$cell_mw + $macros_mw}]

# SOURCES
# The top is fed from bumps on M9 in a checkerboard (VDD where the column and
# row indices add up to an even number). A partition is fed over every M6
# supply pin, where the top's M7 straps land on it.
set source_args {}
if {$::env(IR_SOURCES) eq "bumps"} {
  set pitch $::env(IR_BUMP_PITCH)
  set size $::env(IR_BUMP_SIZE)
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block_db getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set columns [expr {int(floor($die_width / $pitch)) + 1}]
  set rows [expr {int(floor($die_height / $pitch)) + 1}]
  set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
  set vdd_file [open $out_dir/VDD.vsrc w]
  set vss_file [open $out_dir/VSS.vsrc w]
  set bumps [dict create VDD 0 VSS 0]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [format %.3f [expr {$x0 + $column * $pitch}]]
      set y [format %.3f [expr {$y0 + $row * $pitch}]]
      if {($column + $row) % 2 == 0} {
        puts $vdd_file "$x, $y, $size, $supply"
        dict incr bumps VDD
      } else {
        puts $vss_file "$x, $y, $size, 0"
        dict incr bumps VSS
      }
    }
  }
  close $vdd_file
  close $vss_file
  set source_text "bumps on M9, checkerboard, pitch $pitch um, $size um square, VDD [dict get $bumps VDD], VSS [dict get $bumps VSS]"
} else {
  set source_text "every M6 supply pin of the block"
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set results {}
foreach net {VDD VSS} {
  set args [list -net $net -voltage_file $out_dir/$net.voltage.csv]
  if {$::env(IR_SOURCES) eq "bumps"} {
    lappend args -vsrc $out_dir/$net.vsrc
  } else {
    lappend args -source_type FULL
  }
  file delete $out_dir/$net.voltage.csv
  analyze_power_grid {*}$args

  # The worst pin is read back from the voltage file, so that a run that
  # writes no file fails here.
  set csv [open $out_dir/$net.voltage.csv]
  set lowest 1e9
  set highest -1e9
  set pins 0
  foreach line [split [read $csv] "\n"] {
    set fields [split $line ,]
    if {[llength $fields] < 4} {
      continue
    }
    set volts [string trim [lindex $fields end]]
    if {![string is double -strict $volts]} {
      continue
    }
    set lowest [expr {min($lowest, $volts)}]
    set highest [expr {max($highest, $volts)}]
    incr pins
  }
  close $csv
  if {$pins == 0} {
    error "ir: no pin voltages in $out_dir/$net.voltage.csv"
  }
  if {$net eq "VDD"} {
    set drop [expr {$supply - $lowest}]
  } else {
    set drop $highest
  }
  lappend results $net $drop $pins
}

# REPORT
if {$power_file eq ""} {
  set activity_name [format %.2f $activity]
}
set report [open $report_file w]
puts $report [format "block %s stage %s corner %s supply_v %.3f load_factor %.2f activity %s limit_pct %.2f cell_mw %.3f macro_mw %.3f total_mw %.3f" \
  $block $stage $main_corner $supply $load_factor $activity_name $limit_pct $cell_mw $macros_mw $total_mw]
puts $report "sources: $source_text"
puts $report "cell power: $power_text"
puts $report "cells with power: $cells"
puts $report [format "clock power moved from drivers to sinks: %.3f mW on %d nets" $moved_mw $moved_nets]
puts $report [format "%-5s %10s %9s %9s %8s  %s" rail drop_mv drop_pct limit_pct pins result]
# The requirement holds the drop summed over the levels, so only the
# engine's sum fails the run; a level over its own share is reported.
set summary {}
set over {}
set over_share {}
foreach {net drop pins} $results {
  set pct [expr {100.0 * $drop / $supply}]
  set verdict [expr {$pct <= $limit_pct ? "within" : "over"}]
  if {$verdict eq "over"} {
    lappend over_share "$block $net"
  }
  puts $report [format "%-5s %10.3f %9.3f %9.2f %8d  %s" $net [expr {1e3 * $drop}] $pct $limit_pct $pins $verdict]
  lappend summary [format "%s %.2f mV (%.3f%%)" $net [expr {1e3 * $drop}] $pct]
}

# The levels' drops add up, and the engine's total is held to their sum of limits.
if {[info exists part_drops]} {
  set engine_limit [expr {$limit_pct + $part_limit_pct}]
  foreach {net drop pins} $results {
    if {![dict exists $part_drops $net]} {
      error "ir: no $net drop in $::env(IR_PART_REPORT)"
    }
    set engine_mv [expr {1e3 * $drop + [dict get $part_drops $net]}]
    set engine_pct [expr {0.1 * $engine_mv / $supply}]
    puts $report [format "engine %s %.3f mV (%.3f%%) of %.2f%%: %s" $net $engine_mv $engine_pct $engine_limit \
      [expr {$engine_pct <= $engine_limit ? "within" : "over"}]]
    if {$engine_pct > $engine_limit} {
      lappend over "engine $net"
    }
  }
}
close $report
puts [format "ir-estimate %s: %s, limit %.1f%%, %.1f mW" $block [join $summary ", "] $limit_pct $total_mw]

# A sum over its limit fails the run, after the report is written.
if {[llength $over_share] > 0} {
  puts "ir-estimate note: over the level's share on [join $over_share {, }] (see $report_file)"
}
if {[llength $over] > 0} {
  error "ir: drop summed over the levels is over the limit on [join $over {, }] (see $report_file)"
}
