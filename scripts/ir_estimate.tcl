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
# IR_UPPER_RC gives theirs, like the platform's other layers in kilohms per
# micron of a default-width wire.
foreach {layer resistance} $::env(IR_UPPER_RC) {
  set_layer_rc -layer $layer -resistance $resistance
}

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

# PARTITION FEEDS
# With IR_PART_FEEDS, a partition's current enters the top's grid where the
# partition's own grid feeds its M6 pins, as its feed map gives it, and not
# over the pins as one macro's power. The map must hold the power that the
# partition's own estimate drew.
set part_feeds [expr {[info exists ::env(IR_PART_FEEDS)] ? $::env(IR_PART_FEEDS) : ""}]
if {$part_feeds ne ""} {
  if {![info exists part_master]} {
    error "ir: a feed map needs the partition's report (IR_PART_REPORT)"
  }
  set feeds_file [open $part_feeds]
  set feeds_header [gets $feeds_file]
  if {![regexp {^# block (\S+) .* total_mw ([0-9.eE+-]+)} $feeds_header -> feeds_master feeds_mw]} {
    close $feeds_file
    error "ir: no block and total power in the first line of $part_feeds"
  }
  set feed_points [dict create VDD {} VSS {}]
  set feed_sums [dict create VDD 0.0 VSS 0.0]
  while {[gets $feeds_file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || ![dict exists $feed_points [lindex $line 0]] ||
        ![string is double -strict [lindex $line 3]]} {
      close $feeds_file
      error "ir: unread line in $part_feeds: $line"
    }
    lassign $line net x y mw
    dict lappend feed_points $net [list $x $y $mw]
    dict set feed_sums $net [expr {[dict get $feed_sums $net] + $mw}]
  }
  close $feeds_file
  if {$feeds_master ne $part_master} {
    error "ir: $part_feeds is a map of $feeds_master, the report of $part_master"
  }
  foreach net {VDD VSS} {
    set sum [dict get $feed_sums $net]
    if {[llength [dict get $feed_points $net]] == 0 || abs($sum - $part_mw) > 1e-3 * $part_mw ||
        abs($sum - $feeds_mw) > 1e-3 * $feeds_mw} {
      error [format "ir: %s places %.3f mW on %s, where the partition's estimate drew %.3f mW" \
        $part_feeds $sum $net $part_mw]
    }
  }
  dict set macro_mw $part_master 0.0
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

# PARTITION CURRENT AT ITS FEED POINTS
# Each point of the feed map gets a tap cell with a small M6 pin on the
# partition's pin stripe, which draws that point's share. The tap's LEF is
# written here, because no cell of the kit has a pin on M6.
if {$part_feeds ne ""} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tap_um 0.1
  set tap_size [expr {round($tap_um * $dbu)}]
  set tap_lef [open $out_dir/feed_taps.lef w]
  puts $tap_lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach net {VDD VSS} {
    puts $tap_lef [format "MACRO ir_feed_%s\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE %.3f BY %.3f ;" \
      $net $tap_um $tap_um]
    puts $tap_lef [format "  PIN %s\n    DIRECTION INOUT ;\n    USE %s ;\n    PORT\n      LAYER M6 ;" \
      $net [expr {$net eq "VDD" ? "POWER" : "GROUND"}]]
    puts $tap_lef [format "        RECT 0 0 %.3f %.3f ;\n    END\n  END %s\nEND ir_feed_%s" $tap_um $tap_um $net $net]
  }
  puts $tap_lef "END LIBRARY"
  close $tap_lef
  read_lef -library $out_dir/feed_taps.lef
  foreach net {VDD VSS} {
    set tap_master($net) [[ord::get_db] findMaster ir_feed_$net]
    if {$tap_master($net) == "NULL"} {
      error "ir: no feed tap cell read from $out_dir/feed_taps.lef"
    }
  }
  set parts {}
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq $part_master} {
      lappend parts $inst
    }
  }
  set taps 0
  set part_total_mw 0.0
  foreach part $parts {
    if {[$part getOrient] ne "R0"} {
      error "ir: [$part getName] is placed [$part getOrient], and the feed map holds R0 only"
    }
    # A partition's share of the moved clock power scales its map.
    set scale 1.0
    if {[dict exists $sink_mw [$part getName]]} {
      set scale [expr {1.0 + [dict get $sink_mw [$part getName]] / $part_mw}]
    }
    set part_box [$part getBBox]

    # The partition's pins become plain wires of the top, so that the current
    # runs along them to the top's vias and not through the macro's pin model.
    foreach net {VDD VSS} {
      set net_db [$block_db findNet $net]
      set iterm [$part findITerm $net]
      set wire [odb::dbSWire_create $net_db ROUTED]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          odb::dbSBox_create $wire [$geometry getTechLayer] \
            [expr {[$part_box xMin] + [$geometry xMin]}] [expr {[$part_box yMin] + [$geometry yMin]}] \
            [expr {[$part_box xMin] + [$geometry xMax]}] [expr {[$part_box yMin] + [$geometry yMax]}] STRIPE
        }
      }
      $iterm disconnect

      set index 0
      foreach point [dict get $feed_points $net] {
        lassign $point x y mw
        set tap [odb::dbInst_create $block_db $tap_master($net) "ir_feed_[$part getName]_${net}_$index"]
        $tap setLocation [expr {[$part_box xMin] + round($x * $dbu) - $tap_size / 2}] \
          [expr {[$part_box yMin] + round($y * $dbu) - $tap_size / 2}]
        $tap setPlacementStatus FIRM
        [$tap findITerm $net] connect $net_db
        set_pdnsim_inst_power -inst [$tap getName] -power [expr {$scale * $mw * 1e-3}]
        incr index
        incr taps
      }
    }
    set part_total_mw [expr {$part_total_mw + $scale * $part_mw}]
  }
  if {[llength $parts] == 0 || $taps == 0} {
    error "ir: no feed point of $part_master placed"
  }
  set macros_mw [expr {$macros_mw + $part_total_mw}]
  set feeds_text [format "%d instances of %s, %.3f mW each before moved clock power, at %d points from %s" \
    [llength $parts] $part_master $part_mw $taps $part_feeds]
}
set total_mw [expr {$cell_mw + $macros_mw}]

# SOURCES
# The top is fed from bumps on M9 in a checkerboard (VDD where the column and
# row indices add up to an even number), either one source a bump or at the
# feed points of the sign-off configuration. A partition is fed over every M6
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
} elseif {$::env(IR_SOURCES) eq "points"} {
  set points_file [open $::env(IR_SOURCE_POINTS)]
  set text [read $points_file]
  close $points_file
  set size $::env(IR_SOURCE_SIZE)
  set counts {}
  foreach net {VDD VSS} {
    if {![regexp -line [format {^sources\.%s = \[(.*)\]\s*$} $net] $text -> items]} {
      error "ir: no sources.$net in $::env(IR_SOURCE_POINTS)"
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $items]
    if {[llength $points] == 0} {
      error "ir: no M9 point in sources.$net of $::env(IR_SOURCE_POINTS)"
    }
    set vsrc [open $out_dir/$net.vsrc w]
    foreach {-> x y} $points {
      puts $vsrc "$x, $y, $size, [expr {$net eq "VDD" ? $supply : 0}]"
    }
    close $vsrc
    lappend counts "$net [expr {[llength $points] / 3}]"
  }
  set source_text "points on M9 from $::env(IR_SOURCE_POINTS), $size um square, [join $counts {, }]"
} else {
  set source_text "every M6 supply pin of the block"
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set results {}
foreach net {VDD VSS} {
  set args [list -net $net -voltage_file $out_dir/$net.voltage.csv]
  if {$::env(IR_SOURCES) in {bumps points}} {
    lappend args -vsrc $out_dir/$net.vsrc
  } else {
    lappend args -source_type FULL
  }
  file delete $out_dir/$net.voltage.csv
  analyze_power_grid {*}$args

  # The worst pin is read back from the voltage file, so that a run that
  # writes no file fails here.
  set csv [open $out_dir/$net.voltage.csv]
  set drop -1e9
  set worst ""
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
    set pin_drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$pin_drop > $drop} {
      set drop $pin_drop
      set worst [format "%s at (%s, %s)" [lindex $fields 0] [string trim [lindex $fields end-2]] \
        [string trim [lindex $fields end-1]]]
    }
    incr pins
  }
  close $csv
  if {$pins == 0} {
    error "ir: no pin voltages in $out_dir/$net.voltage.csv"
  }
  lappend results $net $drop $pins
  set worst_pin($net) $worst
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
if {[info exists feeds_text]} {
  puts $report "partition current: $feeds_text"
}
puts $report [format "%-5s %10s %9s %9s %8s  %s" rail drop_mv drop_pct limit_pct pins result]
# Each level is held to its own share, and the engine to the sum of them.
set summary {}
set over {}
foreach {net drop pins} $results {
  set pct [expr {100.0 * $drop / $supply}]
  set verdict [expr {$pct <= $limit_pct ? "within" : "over"}]
  if {$verdict eq "over"} {
    lappend over "$block $net"
  }
  puts $report [format "%-5s %10.3f %9.3f %9.2f %8d  %s" $net [expr {1e3 * $drop}] $pct $limit_pct $pins $verdict]
  lappend summary [format "%s %.2f mV (%.3f%%)" $net [expr {1e3 * $drop}] $pct]
}
foreach net {VDD VSS} {
  puts $report "worst $net pin: $worst_pin($net)"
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

# A drop over its limit fails the run, after the report is written.
if {[llength $over] > 0} {
  error "ir: drop over the limit on [join $over {, }] (see $report_file)"
}
