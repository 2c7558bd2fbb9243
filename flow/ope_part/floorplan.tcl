source $flow_dir/ope_part/outline.tcl

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# OUTLINE FROM SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set bank [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]

# The height is chosen so that the top, four partition dies and three
# channels wide and one partition die and the south band high, comes out at
# the top's aspect ratio. That is the positive root of
#   aspect * h^2 + (aspect * (2 margin + band) - 8 margin - 3 channel) * h - 4 core = 0
set final_cell_area [expr {$cell_area * $outline_scan_growth * $outline_repair_growth}]
set core_needed [expr {($final_cell_area + $macro_area) / ($outline_target_util - $outline_tap_share)}]
set margin $outline_margin
set linear [expr {$outline_top_aspect * (2 * $margin + $outline_top_band) - 8 * $margin - 3 * $outline_top_channel}]
set height [expr {(sqrt($linear * $linear + 16 * $outline_top_aspect * $core_needed) - $linear) / (2 * $outline_top_aspect)}]
set core_height [expr {ceil($height / $row_height) * $row_height}]

set stack_height [expr {($outline_bank_rows - 1) * $outline_bank_pitch + $bank_height}]
if {$stack_height > $core_height / 2} {
  error "floorplan: bank rows of $stack_height um fill more than half of a $core_height um core"
}
set min_width [expr {$outline_bank_columns * $bank_width + 2 * $outline_min_channel + $outline_back_gap}]
set core_width [expr {max($core_needed / $core_height, $min_width)}]
set core_width [expr {ceil($core_width / (8 * $site_width)) * 8 * $site_width}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, final cells %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $final_cell_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# BANK COLUMNS
# Two rows of four banks along the north edge. Columns 0 and 2 are mirrored so
# that each pair of columns has its pins on a shared channel, which holds the
# four banks' pipelines. The outer columns stand flush with the core edge,
# because short rows beside a macro get no taps.
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set channel [expr {($core_width - $outline_bank_columns * $bank_width - $outline_back_gap) / 2}]
set column_x [list \
  $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_left + 2 * $bank_width + $channel + $outline_back_gap}] \
  [expr {$core_right - $bank_width}]]
set column_orient {MY R0 MY R0}
puts [format "banks: %d columns of %d, channels %.2f um, bank rows %.2f of %.2f um" \
  $outline_bank_columns $outline_bank_rows $channel $stack_height $core_height]

foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index]} {
    error "floorplan: bank index not found in $name"
  }
  set column [expr {$index / $outline_bank_rows}]
  set row [expr {$index % $outline_bank_rows}]
  set y [expr {$core_top - $bank_height - $row * $outline_bank_pitch}]
  set y [expr {$margin + floor(($y - $margin) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $column_orient $column]
}

# PINS
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layers \
  -exclude left:* -exclude right:* -exclude top:*

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

# SCAN SWAP
# The swapped flops are new instances, so their supply pins are joined again.
scan_swap $scan_enable_port $scan_exclude
global_connect

# PIPELINE CHANNELS
# The registers of each bank's pipeline and read port stay in the channel
# that its pins face. Left free, the placer may put the pipelines of the
# middle columns behind the banks' backs.
set halo_x [lindex $macro_halo 0]
set field_bottom [expr {$core_top - $stack_height}]
set channel_boxes [list \
  [list [expr {[lindex $column_x 0] + $bank_width + $halo_x}] $field_bottom \
    [expr {[lindex $column_x 1] - $halo_x}] $core_top] \
  [list [expr {[lindex $column_x 2] + $bank_width + $halo_x}] $field_bottom \
    [expr {[lindex $column_x 3] - $halo_x}] $core_top]]
set channel_insts [dict create 0 {} 1 {}]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^gen_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
    dict lappend channel_insts [expr {$index / $outline_bank_rows / 2}] $inst
  }
}
foreach side {0 1} {
  set count [region_create pipeline_channel_$side [lindex $channel_boxes $side] [dict get $channel_insts $side]]
  puts "region pipeline_channel_$side: $count registers"
}

# TIE CELLS
# Constant pins get a tie cell each beside them, in place of the buffer trees
# that repair would grow behind one shared tie cell.
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
