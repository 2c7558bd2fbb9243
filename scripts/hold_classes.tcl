source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/$block/setup.tcl

set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
foreach table {hold_buffers branches scan_links} {
  file delete $out_dir/$table.tsv
}
set started [clock seconds]

load_stage $::env(HOLD_STAGE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block_db [ord::get_db_block]

proc fail {text} {
  error "hold classes: $text"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc pin_label {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# HOLD BUFFERS
set holds {}
foreach inst [$block_db getInsts] {
  if {[string match hold* [$inst getName]]} {
    if {![is_repeater $inst]} {
      fail "[plain [$inst getName]] is a [[$inst getMaster] getName], not a buffer"
    }
    lappend holds $inst
  }
}
if {![llength $holds]} {
  fail "no instance named hold* in $build_dir/$::env(HOLD_STAGE).odb"
}
puts "hold classes: [llength $holds] hold buffers"

# CLOCK BRANCHES
# A register's branch is the nearest clock gate above its clock pin, or the
# root net where buffers alone lead up to the clock port. Each partition's
# clock pin is a branch of its own. Every register but the partitions, whose
# pins hang on their gates' outputs, must have a tree buffer between its pin
# and its branch, so that a database without a tree is refused.
proc clock_branch {iterm} {
  set inst [$iterm getInst]
  set branch ""
  set buffered 0
  set past_gate 0
  if {[[$inst getMaster] getName] eq "ope_part"} {
    set branch [list "[plain [$inst getName]]/[[$iterm getMTerm] getName]" partition]
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      fail "clock pin [pin_label $iterm] is unconnected"
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      if {$branch eq ""} {
        set branch [list "[$driver getName] root" root]
      }
      return [concat $branch [$driver getName] $buffered]
    }
    if {$kind eq "none"} {
      fail "clock net [$net getName] has no driver"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      if {$branch eq ""} {
        set branch [list [plain [$source getName]] gate]
      }
      set past_gate 1
      set iterm [$source findITerm CLK]
      continue
    }
    if {![is_repeater $source]} {
      fail "clock of [pin_label $iterm] comes through $master [plain [$source getName]]"
    }
    if {!$past_gate} {
      set buffered 1
    }
    set iterm [$source findITerm A]
  }
  fail "clock of [pin_label $iterm] is deeper than 64 cells"
}

# Partition registers sit behind the clock tree inside the partition, whose
# insertion delay the timing view gives against the slew at the pin.
proc view_table {text type} {
  set pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"}]
  if {![regexp $pattern $text -> values]} {
    fail "no $type in the partition's view"
  }
  return [split $values ,]
}

set view_file [lsearch -inline $::env(LIBS_FF) *ope_part_ff.lib]
if {$view_file eq ""} {
  fail "no partition view among the fast corner's libraries"
}
set view [open $view_file]
set view_text [read $view]
close $view
if {![regexp {lu_table_template\(template_16\)\s*\{[^\}]*index_1\("([^"]+)"} $view_text -> slews]} {
  fail "no slew index of the partition's clock tree tables"
}
set view_slews [split $slews ,]
set view_min [view_table $view_text min_clock_tree_path]
set view_max [view_table $view_text max_clock_tree_path]

proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $axis [expr {$i + 1}]] || $i == $last - 1} {
      set x0 [lindex $axis $i]
      set x1 [lindex $axis [expr {$i + 1}]]
      set y0 [lindex $values $i]
      set y1 [lindex $values [expr {$i + 1}]]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# Where each buffer's chain of repeaters ends: register, SRAM or partition
# pins, ports, or the inputs of logic gates
proc chain_end {inst} {
  set kinds {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      lappend kinds port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[is_repeater $load]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[$master getName] eq "ope_part"} {
        lappend kinds partition
      } elseif {[string match fakeram* [$master getName]]} {
        lappend kinds sram
      } elseif {[$master isSequential]} {
        lappend kinds "[lindex [split [$master getName] x] 0]/[[$iterm getMTerm] getName]"
      } else {
        lappend kinds logic
      }
    }
  }
  return [join [lsort -unique $kinds] ,]
}

# HOLD PATHS
# Each buffer is judged on the worst hold path through it, with the derates
# that the repair saw.
set paths {}
set untraced {}
foreach inst $holds {
  set name [plain [$inst getName]]
  set ends [find_timing_paths -through [get_pins $name/Y] -path_delay min]
  if {![llength $ends]} {
    lappend untraced $name
    continue
  }
  set path_end [lindex $ends 0]
  set start_path [[$path_end path] start_path]
  lappend paths [list $name [[$inst getMaster] getName] [$start_path pin] [$path_end pin] \
    [expr {1e12 * [$path_end slack]}] [get_name [$path_end source_clk]] [get_name [$path_end target_clk]] \
    [chain_end $inst] [expr {1e12 * [$start_path arrival]}] \
    [expr {1e12 * ([$path_end target_clk_arrival] + [$path_end check_crpr])}]]
}
if {[llength $untraced]} {
  fail "[llength $untraced] hold buffers on no timed hold path, first [lrange $untraced 0 4]"
}

# The launch side of each hold path starts at its register's early, derated
# clock arrival.
set early [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set arrival [expr {1e12 * [$pin arrival rise min]}]
  if {[[[$iterm getInst] getMaster] getName] eq "ope_part"} {
    set slew [expr {1e12 * [sta::Pin_slew $pin rise min]}]
    set arrival [expr {$arrival + 0.95 * [interpolate $view_slews $view_min $slew]}]
  }
  dict set early [[$iterm getInst] getName] $arrival
}

# CLOCK LATENCIES
# Latencies are taken without the derates, so that branches compare by the
# tree alone, at the rising edge that every register of the top uses. Early
# and late arrivals still differ by a few picoseconds, so the latency is
# taken midway between them.
unset_timing_derate
set registers [dict create]
set branches [dict create]
set untreed {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [clock_branch $iterm] branch kind clock buffered
  if {!$buffered && $kind ne "partition"} {
    lappend untreed [plain [$inst getName]]
  }
  set latency [expr {0.5e12 * ([$pin arrival rise min] + [$pin arrival rise max])}]
  if {$master eq "ope_part"} {
    set slew [expr {1e12 * [sta::Pin_slew $pin rise max]}]
    set latency [expr {$latency + 0.5 * ([interpolate $view_slews $view_min $slew] \
      + [interpolate $view_slews $view_max $slew])}]
  }
  dict set registers [$inst getName] [list $branch $latency $clock]
  dict lappend branches $branch [list $latency $kind $clock]
}
if {![dict size $registers]} {
  fail "no register clock pins"
}
if {[llength $untreed]} {
  fail "[llength $untreed] registers have no tree buffer above their clock pin, first [lrange $untreed 0 2]"
}

set branch_latency [dict create]
set clock_sums [dict create]
set out [open $out_dir/branches.tsv w]
puts $out "branch\tkind\tclock\tregisters\tmean_ps\tmin_ps\tmax_ps"
foreach branch [lsort [dict keys $branches]] {
  set values [lmap item [dict get $branches $branch] {lindex $item 0}]
  lassign [lindex [dict get $branches $branch] 0] -> kind clock
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set branch_latency $branch $mean
  dict lappend clock_sums $clock {*}$values
  puts $out [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $branch $kind $clock [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $out

# Ports are timed against the mean latency of their clock's registers.
dict for {clock values} $clock_sums {
  dict set branch_latency "$clock ports" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts "hold classes: [dict size $registers] registers on [dict size $branches] branches"

# PATH CLASSES
proc end_class {kind name pin_name} {
  if {$kind eq "port"} {
    if {[string match scan_out* $name]} {
      return scan_out
    }
    return output_port
  }
  lassign $kind -> master
  if {$master eq "ope_part"} {
    switch -glob $pin_name {
      scan_in* { return scan_in }
      scan_en { return scan_enable }
      scan_mode { return scan_mode }
      rst_* { return reset }
      default { return partition_input }
    }
  }
  if {[string match fakeram* $master]} {
    switch -glob $pin_name {
      wd_in* { return sram_data }
      addr_in* { return sram_address }
      default { return sram_enable }
    }
  }
  if {[string match ICG* $master]} {
    switch $pin_name {
      ENA { return gate_enable }
      SE { return gate_test_enable }
    }
  }
  switch $pin_name {
    D { return register_data }
    SI { return scan_in }
    SE { return scan_enable }
    RESETN - SETN { return reset }
  }
  fail "no class for pin $pin_name of $master"
}

# The class of a path from a test or reset port follows the port, whatever
# it reaches.
proc start_class {name} {
  switch -glob $name {
    scan_in* { return scan_in }
    scan_en { return scan_enable }
    scan_mode { return scan_mode }
    rst_* { return reset }
  }
  return ""
}

proc sta_pin_parts {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    set name [get_full_name $pin]
    return [list port $name $name]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  return [list [list inst [[$inst getMaster] getName]] [$inst getName] [[$iterm getMTerm] getName]]
}

proc branch_of {kind name clock} {
  if {$kind eq "port"} {
    return "$clock ports"
  }
  if {![dict exists $::registers $name]} {
    fail "$name starts or ends a hold path but has no clock pin"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc register_latency {kind name clock} {
  if {$kind eq "port"} {
    return [dict get $::branch_latency "$clock ports"]
  }
  return [lindex [dict get $::registers $name] 1]
}

set out [open $out_dir/hold_buffers.tsv w]
puts $out [join {buffer master class chain_end start end slack_ps launch_branch capture_branch launch_ps capture_ps \
  register_delta_ps branch_delta_ps clock_penalty_ps} "\t"]
foreach path $paths {
  lassign $path name master start_pin end_pin slack launch_clock capture_clock ends start_arrival capture_arrival
  lassign [sta_pin_parts $start_pin] start_kind start_name start_port
  lassign [sta_pin_parts $end_pin] end_kind end_name end_port
  set class [start_class [expr {$start_kind eq "port" ? $start_name : ""}]]
  if {$class eq ""} {
    set class [end_class $end_kind $end_name $end_port]
  }
  set launch [branch_of $start_kind $start_name $launch_clock]
  set capture [branch_of $end_kind $end_name $capture_clock]
  set launch_ps [register_latency $start_kind $start_name $launch_clock]
  set capture_ps [register_latency $end_kind $end_name $capture_clock]
  set launch_arrival [expr {$start_kind eq "port" ? $start_arrival : [dict get $early $start_name]}]
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name $master $class $ends \
    [get_full_name $start_pin] [get_full_name $end_pin] $slack $launch $capture $launch_ps $capture_ps \
    [expr {$capture_ps - $launch_ps}] [expr {[dict get $branch_latency $capture] - [dict get $branch_latency $launch]}] \
    [expr {$capture_arrival - $launch_arrival}]]
}
close $out

# SCAN CHAINS
# Each of the top's chains is followed back from its scan output port, from
# each flop's SI pin to the QN pin that drives it through any buffers.
proc trace_back {iterm_or_bterm} {
  set buffers {}
  set net [$iterm_or_bterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net == "NULL"} {
      fail "scan path is cut at [$iterm_or_bterm getName]"
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list port [$driver getName] $buffers]
    }
    if {$kind eq "none"} {
      fail "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      if {[string match hold* [$inst getName]]} {
        lappend buffers [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $buffers]
    }
    fail "scan net [$net getName] is driven by [[$inst getMaster] getName] [plain [$inst getName]]"
  }
  fail "scan path above [$net getName] is deeper than 64 cells"
}

set out [open $out_dir/scan_links.tsv w]
puts $out "chain\tposition\tflop\tbranch\tlatency_ps\thold_buffers\tbuffer_names"
foreach {domain ports} $scan_chains {
  foreach port $ports {
    set out_port [$block_db findBTerm "${scan_out_bus}\[$port\]"]
    if {$out_port == "NULL"} {
      fail "no port ${scan_out_bus}\[$port\]"
    }
    lassign [trace_back $out_port] kind flop buffers
    set links [list [list "" $buffers]]
    while {$kind eq "flop"} {
      if {[llength $links] > 100000} {
        fail "chain $port does not end"
      }
      lassign [trace_back [$flop findITerm SI]] kind previous buffers
      lappend links [list $flop $buffers]
      set flop $previous
    }
    if {$flop ne "${scan_in_bus}\[$port\]"} {
      fail "chain $port starts at port $flop"
    }
    set position 0
    foreach link [lreverse $links] {
      lassign $link flop buffers
      if {$flop eq ""} {
        puts $out [format "%s\t%d\t%s\t\t\t%d\t%s" $port $position $scan_out_bus [llength $buffers] \
          [join [lmap buffer $buffers {plain $buffer}] ,]]
        continue
      }
      lassign [dict get $registers [$flop getName]] branch latency
      puts $out [format "%s\t%d\t%s\t%s\t%.1f\t%d\t%s" $port $position [plain [$flop getName]] $branch $latency \
        [llength $buffers] [join [lmap buffer $buffers {plain $buffer}] ,]]
      incr position
    }
    puts "hold classes: chain $port, $position flops"
  }
}
close $out

puts [format "hold classes: done in %d s" [expr {[clock seconds] - $started}]]
