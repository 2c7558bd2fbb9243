# MUX-D SCAN BY DATABASE EDITS
# The kit's scan flops (SDFH*) have QN only, so every chain inverts at each
# stage. None has an asynchronous reset, so flops with one are never swapped.

proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return SDFH${size}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_enable_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc scan_swap {enable_port exclude_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_enable_net $block $enable_port]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin == ""} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude_patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      incr kept
      continue
    }
    set new [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net != "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $new rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept excluded"
  return $swapped
}

# The clock domain is the port that a flop's clock pin traces back to,
# through buffers, inverters and clock gates.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next == "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next == "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc scan_is_first_stage {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Chains of one domain are cut into vertical strips of equal count. Each
# chain runs north on the west half of its strip and back south on the east
# half, so that both its ends lie near the south edge. Within a half, the
# flops behind one clock gate are kept together, in the order of their mean
# height, because neighbours on different gated branches of the tree need
# hold buffers on the scan path.
#
# Given a row height, the flops of a group are taken in rows of that height,
# east and west in turn. Where no placement follows the stitch this is
# needed: sorted by height alone, every hop of a dense half crosses a random
# part of its width, and the restitched top had four times the first stitch's
# east-west scan wire in the band of result buses under the partitions. A
# height of zero keeps the order by height.
proc scan_rows {flops band} {
  set keyed {}
  foreach flop [lsort -real -index 1 $flops] {
    lappend keyed [list [expr {int([lindex $flop 2] / $band)}] $flop]
  }
  set ordered {}
  set segment {}
  set row ""
  set reverse 0
  foreach item [lsort -integer -index 0 $keyed] {
    if {[lindex $item 0] ne $row && [llength $segment]} {
      lappend ordered {*}[if {$reverse} {lreverse $segment} else {set segment}]
      set reverse [expr {!$reverse}]
      set segment {}
    }
    set row [lindex $item 0]
    lappend segment [lindex $item 1]
  }
  lappend ordered {*}[if {$reverse} {lreverse $segment} else {set segment}]
  return $ordered
}

proc scan_half {flops decreasing band} {
  set sums [dict create]
  set counts [dict create]
  foreach flop $flops {
    lassign $flop inst x y group
    dict incr counts $group
    dict set sums $group [expr {[dict exists $sums $group] ? [dict get $sums $group] + $y : $y}]
  }
  set keyed {}
  foreach flop $flops {
    set group [lindex $flop 3]
    lappend keyed [concat $flop [expr {double([dict get $sums $group]) / [dict get $counts $group]}]]
  }
  set order [expr {$decreasing ? "-decreasing" : "-increasing"}]
  if {$band > 0} {
    set keyed [scan_rows $keyed $band]
    if {$decreasing} {
      set keyed [lreverse $keyed]
    }
  } else {
    set keyed [lsort -real $order -index 2 $keyed]
  }
  return [lsort -real $order -index 4 $keyed]
}

proc scan_order {flops count band} {
  set sorted [lsort -real -index 1 $flops]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {($chain * $total) / $count}]
    set last [expr {(($chain + 1) * $total) / $count - 1}]
    set strip [lrange $sorted $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [scan_half [lrange $strip 0 [expr {$half - 1}]] 0 $band]
    set east [scan_half [lrange $strip $half end] 1 $band]
    lappend chains [concat $west $east]
  }
  return $chains
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan output ports are tied low in the RTL. Their tie cells are removed
# and the port is moved onto the last flop's output net.
proc scan_drive_output {block port_name qn_net} {
  set bterm [$block findBTerm $port_name]
  if {$bterm == "NULL"} {
    error "scan: no port $port_name"
  }
  set old [$bterm getNet]
  if {$old != "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $qn_net
}

proc scan_domains {chain_ports} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [scan_clock_port [$inst findITerm CLK]]
    if {$domain == ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend domains $domain [list $inst $x $y [$clock_net getName]]
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $chain_ports $domain]} {
      error "scan: flops on $domain but no chain is assigned to it"
    }
  }
  dict for {domain ports} $chain_ports {
    if {![dict exists $domains $domain]} {
      error "scan: chains assigned to $domain, which clocks no scan flop"
    }
  }
  return $domains
}

# Never end a chain on a synchronizer's first stage
proc scan_fix_end {chain patterns} {
  set end [expr {[llength $chain] - 1}]
  if {![scan_is_first_stage [[lindex $chain end 0] getName] $patterns]} {
    return $chain
  }
  for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
    if {![scan_is_first_stage [[lindex $chain $i 0] getName] $patterns]} {
      set item [lindex $chain $i]
      set chain [lreplace $chain $i $i [lindex $chain end]]
      lset chain end $item
      break
    }
  }
  return $chain
}

# Joins the flops from the head net on and returns the last flop's output net
proc scan_connect {block chain head} {
  set previous $head
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__qn"]
      $qn connect $previous
    }
  }
  return $previous
}

proc scan_report_chain {out port domain chain} {
  set first [[lindex $chain 0 0] getName]
  set last [[lindex $chain end 0] getName]
  puts $out "$port $domain [llength $chain] $first $last"
}

# Orders the chains of every domain and hands each to a procedure that joins
# its ends, with the block, the chain's port index and its flops
proc scan_build {chain_ports first_stage_patterns report join band} {
  set block [ord::get_db_block]
  set band [expr {$band * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set domains [scan_domains $chain_ports]
  set out [open $report w]
  puts $out "chain domain length first last"
  dict for {domain ports} $chain_ports {
    set chains [scan_order [dict get $domains $domain] [llength $ports] $band]
    foreach port $ports chain $chains {
      set chain [scan_fix_end $chain $first_stage_patterns]
      {*}$join $block $port $chain
      scan_report_chain $out $port $domain $chain
    }
  }
  close $out
}

proc scan_join_ports {in_bus out_bus block port chain} {
  set last [scan_connect $block $chain [scan_port_net $block "${in_bus}\[$port\]"]]
  scan_drive_output $block "${out_bus}\[$port\]" $last
}

proc scan_stitch {chain_ports in_bus out_bus first_stage_patterns report band} {
  scan_build $chain_ports $first_stage_patterns $report [list scan_join_ports $in_bus $out_bus] $band
}

# RESTITCH AFTER PLACEMENT
# The chains are first stitched after the first placement, so that the scan
# ports get their pins and port buffers. They are then taken apart again
# while the timing-driven placement runs, so that no scan wire pulls a
# register out of its place, and stitched anew in the order of the final
# places. The ends keep the port buffers' nets.
proc scan_buffer_pin {net direction} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {$direction eq "load" && [$iterm isInputSignal]} {
      return $iterm
    }
    if {$direction eq "driver" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_unstitch {chain_ports in_bus out_bus} {
  set block [ord::get_db_block]
  set ends [dict create]
  dict for {domain ports} $chain_ports {
    foreach port $ports {
      set in_net [[$block findBTerm "${in_bus}\[$port\]"] getNet]
      set buffer_input [scan_buffer_pin $in_net load]
      if {$buffer_input ne ""} {
        set head [[[$buffer_input getInst] findITerm Y] getNet]
      } else {
        set head $in_net
      }
      set out_term [$block findBTerm "${out_bus}\[$port\]"]
      set buffer_output [scan_buffer_pin [$out_term getNet] driver]
      if {$buffer_output ne ""} {
        set tail [[$buffer_output getInst] findITerm A]
        set tail_end [list INST [[$tail getInst] getName]]
      } else {
        set tail $out_term
        set tail_end [list PIN [$out_term getName]]
      }
      $tail disconnect
      dict set ends $port [list [$head getName] $tail_end]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
      incr count
    }
  }
  puts "scan: $count scan inputs released"
  return $ends
}

proc scan_join_ends {ends block port chain} {
  lassign [dict get $ends $port] head_name tail_end
  set head [$block findNet $head_name]
  if {$head == "NULL"} {
    error "scan: head net $head_name of chain $port is gone"
  }
  set last [scan_connect $block $chain $head]
  lassign $tail_end kind name
  if {$kind eq "PIN"} {
    [$block findBTerm $name] connect $last
  } else {
    [[$block findInst $name] findITerm A] connect $last
  }
}

proc scan_restitch {chain_ports ends first_stage_patterns report band} {
  scan_build $chain_ports $first_stage_patterns $report [list scan_join_ends $ends] $band
}
