source $flow_dir/ope_top/outline.tcl

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "floorplan: no LEF for $name"
  }
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# OUTLINE FROM THE PARTITION ROW
lassign [master_size ope_part] part_width part_height
lassign [master_size fakeram_256x128] sram_width sram_height

set core_width [snap [expr {4 * $part_width + 3 * $outline_channel}] [expr {8 * $site_width}]]
set core_height [snap [expr {$part_height + $outline_spine + $outline_feeder_band + $sram_height \
  + $outline_fifo_band}] $row_height]
set margin $outline_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: core %.2f x %.2f um, aspect %.2f, partitions %.2f x %.2f um" \
  $core_width $core_height [expr {$die_width / $die_height}] $part_width $part_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $margin
set core_top [expr {$margin + $core_height}]

# PARTITION ROW
# Macros are snapped to a 0.144 um grid by place_macro, so the pitch is rounded
# down to it to keep every channel within its width.
set macro_grid 0.144
set part_pitch [expr {floor(($part_width + $outline_channel) / $macro_grid) * $macro_grid}]
set part_left [snap $core_left $macro_grid]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "ope_part"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_part(\d+)$} $name -> index]} {
    error "floorplan: partition index not found in $name"
  }
  set x [expr {$part_left + $index * $part_pitch}]
  set y [expr {$core_top - $part_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# STAGING SRAMS
# Each pair holds one stripe of both halves, mirrored so that their pins
# share the channel between them.
set pair_width [expr {2 * $sram_width + $outline_sram_channel}]
set group_width [expr {4 * $pair_width + 3 * $outline_sram_back_gap}]
set group_left [expr {$core_left + ($core_width - $group_width) / 2}]
set sram_y [expr {$margin + [snap $outline_fifo_band $row_height]}]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {gen_half\\?\[(\d+)\\?\]\.gen_sram\\?\[(\d+)\\?\]} $name -> half stripe]} {
    error "floorplan: half and stripe not found in $name"
  }
  set x [expr {$group_left + $stripe * ($pair_width + $outline_sram_back_gap)}]
  if {$half == 0} {
    set orient MY
  } else {
    set x [expr {$x + $sram_width + $outline_sram_channel}]
    set orient R0
  }
  set x [expr {floor($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient
}

# SRAM CHANNELS
# The placer packs logic into the channels between the pins of a pair, whose
# wires then overflow the global routes at both mouths. A soft blockage keeps
# the placement out and leaves room for the buffers of later repair.
for {set stripe 0} {$stripe < 4} {incr stripe} {
  set x1 [expr {$group_left + $stripe * ($pair_width + $outline_sram_back_gap) + $sram_width}]
  set x2 [expr {$x1 + $outline_sram_channel}]
  set blockage [odb::dbBlockage_create $block_db [expr {round($x1 * $dbu)}] [expr {round($sram_y * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($sram_y + $sram_height) * $dbu)}]]
  $blockage setSoft
}

# PINS FROM THE PIN-ORDER FILE
set pins {}
set order [open $flow_dir/ope_top/pin_order.txt]
foreach line [split [read $order] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend pins $line
  }
}
close $order
if {[llength $pins] != [llength [$block_db getBTerms]]} {
  error "floorplan: pin order has [llength $pins] pins, the netlist [llength [$block_db getBTerms]] ports"
}
set track 0.048
set span [expr {$die_width - 2 * $pin_edge_keepout}]
set pitch [expr {floor($span / ([llength $pins] - 1) / $track) * $track}]
set first [expr {0.012 + [snap [expr {($die_width - $pitch * ([llength $pins] - 1)) / 2}] $track]}]
set x $first
foreach pin $pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -force_to_die_boundary
  set pin_x($pin) $x
  set x [expr {$x + $pitch}]
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# EDGE STRAPS OVER THE PARTITIONS
# The regular M7 straps fall up to 9 um inside some partition edges, and the
# outer bank columns then draw their current along that much of the M6 pins.
# Each edge whose nearest M7 strap of a net is further in than
# edge_strap_reach gets one of that net over the end of the pins, moved
# inwards until it clears the regular straps by their own spacing.
set m7_width 0.544
set m7_spacing 0.288
set m7_pitch 8.704
set m7_offset 1.0
set edge_strap_reach 2.0
set part_master [[ord::get_db] findMaster ope_part]
set pin_left 1e9
set pin_right -1e9
foreach net {VDD VSS} {
  foreach mpin [[$part_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_left [expr {min($pin_left, double([$box xMin]) / $dbu)}]
      set pin_right [expr {max($pin_right, double([$box xMax]) / $dbu)}]
    }
  }
}
# The grid starts each set of straps with ground.
set m7_step [expr {$m7_width + $m7_spacing}]
set regular_straps {}
for {set x [expr {$core_left + $m7_offset}]} {$x < $core_left + $core_width} {set x [expr {$x + $m7_pitch}]} {
  lappend regular_straps VSS $x VDD [expr {$x + $m7_step}]
}

proc strap_clear {x net straps step} {
  foreach {other other_x} $straps {
    set gap [expr {abs($x - $other_x)}]
    if {$gap < $step - 1e-6 && !($other eq $net && $gap < 1e-6)} {
      return 0
    }
  }
  return 1
}

set edge_straps {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "ope_part"} {
    continue
  }
  set part_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
  foreach {end inward} [list [expr {$part_x + $pin_left + $m7_width / 2}] 1 \
      [expr {$part_x + $pin_right - $m7_width / 2}] -1] {
    set missing {}
    foreach net {VDD VSS} {
      set near 0
      foreach {other other_x} $regular_straps {
        if {$other eq $net && $inward * ($other_x - $end) >= 0 && \
            $inward * ($other_x - $end) <= $edge_strap_reach} {
          set near 1
        }
      }
      if {!$near} {
        lappend missing $net
      }
    }
    for {set shift 0.0} {[llength $missing] > 0 && $shift < $edge_strap_reach} {set shift [expr {$shift + 0.004}]} {
      set placed {}
      set x [expr {$end + $inward * $shift}]
      foreach net $missing {
        lappend placed $net [expr {round($x / 0.004) * 0.004}]
        set x [expr {$x + $inward * $m7_step}]
      }
      set fits 1
      foreach {net x} $placed {
        if {![strap_clear $x $net $regular_straps $m7_step]} {
          set fits 0
        }
      }
      if {$fits} {
        lappend edge_straps {*}$placed
        set missing {}
      }
    }
    if {[llength $missing] > 0} {
      error "floorplan: no room for an M7 strap of $missing at the edge of [$inst getName]"
    }
  }
}
puts "edge straps: [expr {[llength $edge_straps] / 2}] on M7 ([join $edge_straps { }])"

# POWER GRID
# M8 and M9 carry the grid alone, as a dense mesh under the bumps. The M7
# straps only take it down to the M6 pins of the partitions and the south band,
# so one pair every 8.7 um and the edge straps above are enough. M8 and M9 take straps of the kit's
# largest width, 2.0 um, which need 1.0 um of spacing over long runs, so VDD
# and VSS are spread evenly over a 6.0 um pitch and each net has a third of
# both layers.
# Via arrays between M6 and M7 and between M8 and M9 get a wider cut pitch,
# because the default arrays break the kit's via spacing rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
foreach {net x} $edge_straps {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $core_width -offset [expr {$x - $core_left}] \
    -number_of_straps 1 -nets $net
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid staging -layers {M4 M5}

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ope_part -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08
pdngen

# CHANNEL STRAPS
# In the 0.36 um between the east partition and the core's edge, whose M5
# strap of VSS meets no M6 strap beside the partition, the grid adds an M7
# strap narrower than the regular ones, which ends flush with the via arrays
# that join it to M6 and M8. Its end cut then has under 11 nm of M7 beyond
# it and none at its sides, which breaks V7.M7.EN.1 (11 nm on two opposite
# sides). Each end of such a strap that lies on an M8 strap of its net is
# carried to that strap's far edge, as the regular M7 straps are.
set m7_layer [[ord::get_db_tech] findLayer M7]
set m8_layer [[ord::get_db_tech] findLayer M8]
set narrow_limit [expr {round($m7_width * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block_db findNet $net_name]
  set m8_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8_layer} {
        lappend m8_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7_layer || [$box getDX] >= $narrow_limit} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set new_y1 $y1
      set new_y2 $y2
      foreach m8 $m8_boxes {
        lassign $m8 m8_x1 m8_y1 m8_x2 m8_y2
        if {$m8_x1 > $x1 || $m8_x2 < $x2} {
          continue
        }
        if {$m8_y1 <= $y1 && $y1 <= $m8_y2} {
          set new_y1 [expr {min($new_y1, $m8_y1)}]
        }
        if {$m8_y1 <= $y2 && $y2 <= $m8_y2} {
          set new_y2 [expr {max($new_y2, $m8_y2)}]
        }
      }
      puts [format "channel strap: %s on M7 at x %.3f-%.3f um, y %.3f-%.3f um carried to %.3f-%.3f um" \
        $net_name [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($y2) / $dbu}] [expr {double($new_y1) / $dbu}] [expr {double($new_y2) / $dbu}]]
      odb::dbSBox_create $swire $m7_layer $x1 $new_y1 $x2 $new_y2 STRIPE
      odb::dbSBox_destroy $box
    }
  }
}

# SCAN SWAP
# The swapped flops are new instances, so their supply pins are joined again.
scan_swap $scan_enable_port $scan_exclude
global_connect

# FIFO BYTE SLICES
# The storage of both stream FIFOs is cut into byte slices, each in the south
# band over its sixteen pins (in_data and out_data of one byte side by side),
# and the last-beat bits over in_last and out_last. Each region covers only
# part of its pins' span, because the placer keeps other cells out of it and
# the port buffers and read multiplexers need the gaps between slices.
set band_top [expr {$margin + [snap $outline_fifo_band $row_height]}]
set core_right [expr {$margin + $core_width}]
set slice_insts [dict create]
foreach inst [$block_db getInsts] {
  if {[regexp {^u_stream\.u_(?:input|output)_fifo\.g_row\\?\[\d+\\?\]\.row_q\\?\[(\d+)\\?\]} \
      [$inst getName] -> bit]} {
    dict lappend slice_insts [expr {$bit < 512 ? $bit / 8 : "last"}] $inst
  }
}
dict for {slice insts} $slice_insts {
  if {$slice eq "last"} {
    set ends [lsort -real [list $pin_x(in_last) $pin_x(out_last)]]
  } else {
    set ends [list $pin_x(in_data\[[expr {8 * $slice}]\]) $pin_x(out_data\[[expr {8 * $slice + 7}]\])]
  }
  set centre [expr {([lindex $ends 0] + [lindex $ends 1]) / 2}]
  set half [expr {$outline_fifo_slice_share * ([lindex $ends 1] - [lindex $ends 0] + $pitch) / 2}]
  set x1 [expr {max($core_left, $centre - $half)}]
  set x2 [expr {min($core_right, $centre + $half)}]
  region_create fifo_slice_$slice [list $x1 $margin $x2 $band_top] $insts
}
puts "fifo slices: [dict size $slice_insts] regions, [llength [join [dict values $slice_insts]]] registers"

# TIE CELLS
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
