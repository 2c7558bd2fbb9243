source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/clock.tcl

load_stage place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
set block_db [ord::get_db_block]
set clock_report $build_dir/reports/cts_clock.txt
open_summary $clock_report

proc report_tree {label} {
  foreach corner $::corners {
    note "== $label, corner $corner"
    report_clock_skew -corner $corner -include_internal_latency -digits 1 >> $::clock_report
    report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $::clock_report
  }
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers that they talk to. Their clock pins are taken off
# before the tree is built and joined to the register tree after it.
set held_pins {}
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_macro_pins $master]} {
    continue
  }
  foreach pin [dict get $clock_macro_pins $master] {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      error "cts: $master pin $pin of [$inst getName] is missing or unconnected"
    }
    lappend held_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
note "macro clock pins held off the tree: [llength $held_pins]"
if {[info exists clock_macro_insertion]} {
  foreach {master pin insertion} $clock_macro_insertion {
    note "insertion delay of $master/$pin in its timing view: $insertion ps"
  }
}

# CLOCK TREE
estimate_parasitics -placement
source $::env(TOOL_HOOKS)/clock_tree.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}$clock_tree_tool_options {*}$clock_tree_options

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro gets a buffer of its own, driven from the net above the nearest
# leaf buffer of the tree that its pin was on (the port's or a clock gate's),
# so that it stands at the leaves' level. Its clock pins load a leaf net
# several times over, which would slow that leaf, and hung straight on a
# gate's output they slowed every register behind that gate.
set leaf_nets {}
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffered 0
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set buffered 1
    } elseif {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      incr registers
    }
  }
  if {$buffered && $registers} {
    lappend leaf_nets $net
  }
}
note "register tree leaf nets: [llength $leaf_nets]"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A leaf qualifies only where buffers alone lead up to the pin's own net, so
# that no macro ends up behind a clock gate.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "cts: no root found above [$net getName]"
}

set leaf_places {}
foreach net $leaf_nets {
  set driver [net_driver $net]
  lappend leaf_places [list [$driver getInst] [tree_root $net] {*}[lrange [$driver getAvgXY] 1 2]]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {![info exists macro_tap_levels]} {
  set macro_tap_levels 1
}
set macro_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set macro_nets [dict create]
foreach held $held_pins {
  lassign $held iterm net
  set inst [$iterm getInst]
  set label "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $macro_nets $inst]} {
    $iterm connect [dict get $macro_nets $inst]
    note "$label on [[dict get $macro_nets $inst] getName]"
    continue
  }
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  set best_distance 1e30
  foreach place $leaf_places {
    lassign $place leaf_buffer root leaf_x leaf_y
    if {$root != $net} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  if {$best == ""} {
    $iterm connect $net
    note "$label back on [$net getName], which has no register tree"
    continue
  }
  set upper [[$best findITerm A] getNet]
  for {set level 1} {$level < $macro_tap_levels} {incr level} {
    set driver [net_driver $upper]
    if {$driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
  }
  set index [dict size $macro_nets]
  set buffer [odb::dbInst_create $block_db $macro_buffer_master clkbuf_macro_$index]
  set buffer_net [odb::dbNet_create $block_db clknet_macro_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set macro_nets $inst $buffer_net
  note [format "%s on clkbuf_macro_%d, fed beside %s (%.1f um away)" $label $index [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
detailed_placement
global_connect

# CONSTRAINTS AGAIN
# Port budgets follow the tree's latency only once the SDC is read with the
# tree in place.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree "after tree"
worst_slacks "tree"

# TREE BALANCE
# The macros hung on the tree after it was built, and the branches behind
# the bank gates, are evened out against the rest of the tree.
source $::env(TOOL_HOOKS)/clock_tree_balance.tcl
detailed_placement
estimate_parasitics -placement
report_tree "after balance"
worst_slacks "balance"

# TIMING REPAIR
source $::env(TOOL_HOOKS)/tree_repair.tcl

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tree "after repair"
worst_slacks "repair"

save_stage cts
report_stage cts
