source $::env(FLOW_DIR)/lib/setup.tcl

set stage $::env(IR_STAGE)
set load_factor $::env(IR_LOAD_FACTOR)
set power_file $::env(IR_POWER_FILE)
set map_file $::env(IR_FEED_MAP)

load_stage $stage
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# FEED POINTS
# The partition's grid feeds its M6 supply pins where its M5 straps cross
# them, through an M5 to M6 via array at each crossing. Those crossings are
# kept as rows of the same y, each a sorted list of x.
proc feed_rows {net_name} {
  set net [$::block_db findNet $net_name]
  if {$net == "NULL"} {
    error "ir feeds: no net $net_name"
  }
  set rows [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via == "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} {
        continue
      }
      lassign [$box getViaXY] x y
      dict lappend rows $y $x
    }
  }
  if {[dict size $rows] == 0} {
    error "ir feeds: no M5 to M6 via on $net_name"
  }
  set sorted [dict create]
  foreach y [lsort -integer [dict keys $rows]] {
    dict set sorted $y [lsort -integer -unique [dict get $rows $y]]
  }
  return $sorted
}

# Index of the entry of a sorted list nearest to value.
proc nearest_index {values value} {
  set index [lsearch -integer -sorted -bisect $values $value]
  if {$index < 0} {
    return 0
  }
  if {$index + 1 < [llength $values] &&
      [lindex $values [expr {$index + 1}]] - $value < $value - [lindex $values $index]} {
    return [expr {$index + 1}]
  }
  return $index
}

# The crossing nearest to a point, by Manhattan distance, among the two rows
# on either side of it.
proc nearest_feed {net x y} {
  set row_ys $::row_ys($net)
  set index [nearest_index $row_ys $y]
  set best ""
  set best_distance 0
  foreach candidate [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    if {$candidate < 0 || $candidate >= [llength $row_ys]} {
      continue
    }
    set row_y [lindex $row_ys $candidate]
    set xs [dict get $::rows($net) $row_y]
    set row_x [lindex $xs [nearest_index $xs $x]]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

set nets {VDD VSS}
foreach net $nets {
  set rows($net) [feed_rows $net]
  set row_ys($net) [dict keys $rows($net)]
  set feed_mw($net) [dict create]
  set feeds($net) 0
  dict for {row_y xs} $rows($net) {
    incr feeds($net) [llength $xs]
  }
}

proc add_power {net point mw} {
  set current 0.0
  if {[dict exists $::feed_mw($net) $point]} {
    set current [dict get $::feed_mw($net) $point]
  }
  dict set ::feed_mw($net) $point [expr {$current + $mw}]
}

# CELL POWER
# Full-load figures of the same stage, at the typical corner, as in the
# estimate. Every cell must have one.
set figures [open $power_file]
set header [gets $figures]
set cell_mw [dict create]
while {[gets $figures line] >= 0} {
  lassign [split $line "\t"] name internal switching leakage
  dict set cell_mw $name [expr {$load_factor * ($internal + $switching + $leakage)}]
}
close $figures
if {[dict size $cell_mw] == 0} {
  error "ir feeds: no cell figures in $power_file"
}

set macro_mw [dict create]
foreach {master mw} $::env(IR_MACRO_MW) {
  dict set macro_mw $master [expr {$mw * $load_factor}]
}

# BINNING
# A cell's current reaches the M6 pins at the crossing nearest to it. An
# SRAM's current enters the M5 straps over its own M4 pins, so it is shared
# evenly among the crossings over its outline.
set cells 0
set cells_mw 0.0
set macros 0
set macros_mw 0.0
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[dict exists $macro_mw $master]} {
    set mw [dict get $macro_mw $master]
    foreach net $nets {
      set points {}
      foreach row_y $row_ys($net) {
        if {$row_y < [$box yMin] || $row_y > [$box yMax]} {
          continue
        }
        foreach row_x [dict get $rows($net) $row_y] {
          if {$row_x >= [$box xMin] && $row_x <= [$box xMax]} {
            lappend points [list $row_x $row_y]
          }
        }
      }
      if {[llength $points] == 0} {
        lappend points [nearest_feed $net [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      foreach point $points {
        add_power $net $point [expr {$mw / [llength $points]}]
      }
    }
    incr macros
    set macros_mw [expr {$macros_mw + $mw}]
    continue
  }
  if {![dict exists $cell_mw $name]} {
    error "ir feeds: $name has no figure in $power_file, which must come from the $stage stage"
  }
  set mw [dict get $cell_mw $name]
  if {$mw <= 0.0} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach net $nets {
    add_power $net [nearest_feed $net $x $y] $mw
  }
  incr cells
  set cells_mw [expr {$cells_mw + $mw}]
}
foreach master [dict keys $macro_mw] {
  if {$macros == 0} {
    error "ir feeds: no instance of $master"
  }
}
if {$cells == 0} {
  error "ir feeds: no cell with power in $block"
}
set total_mw [expr {$cells_mw + $macros_mw}]

# MAP
# Points are in microns from the partition's origin, in its own orientation.
set map [open $map_file w]
puts $map [format "# block %s stage %s load_factor %.2f cell_mw %.3f macro_mw %.3f total_mw %.3f" \
  $block $stage $load_factor $cells_mw $macros_mw $total_mw]
puts $map "# cell power: [string trimleft $header {# }] from $power_file"
puts $map "# net x_um y_um mw"
foreach net $nets {
  set used 0
  foreach point [lsort -dictionary [dict keys $feed_mw($net)]] {
    lassign $point x y
    puts $map [format "%s %.4f %.4f %.6f" $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [dict get $feed_mw($net) $point]]
    incr used
  }
  puts [format "ir feeds %s %s: %d of %d crossings carry %.3f mW" $block $net $used $feeds($net) $total_mw]
}
close $map
puts [format "ir feeds %s: %d cells %.3f mW, %d macros %.3f mW, total %.3f mW, written to %s" \
  $block $cells $cells_mw $macros $macros_mw $total_mw $map_file]
