# NETLIST WALKS
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "trunk: [$inst getName] drives no net"
}

proc output_net {inst} {
  return [[output_iterm $inst] getNet]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

# Gates that synthesis put in front of a few registers belong to their region's tree.
# The regional gates and the divider start regions of their own.
proc is_leaf_gate {inst} {
  return [expr {[is_clock_gate $inst] && ![string match *u_gate_* [$inst getName]]
                && ![string match *divider* [$inst getName]]}]
}

# The clock mux that takes the given net on its first data input, if there is one.
proc mux_after {net} {
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    if {[regexp {^AO22} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
      return $inst
    }
  }
  return ""
}

# The inverter that drives only this mux's select, as the scan mux wrapper builds it.
proc own_inverter {mux} {
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [input_iterms $net]] != 1} {
      continue
    }
    set driver [driver_inst $net]
    if {$driver ne "" && [regexp {^INV} [[$driver getMaster] getName]]} {
      return $driver
    }
  }
  return ""
}

# The cfg_clk root: the divider's gate, or a shift mux behind it.
proc cfg_root {} {
  set net [output_net [divider_gate]]
  set mux [mux_after $net]
  return [expr {$mux eq "" ? [driver_inst $net] : $mux}]
}

proc port_mux {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "trunk: no port $port"
  }
  set mux [mux_after [$bterm getNet]]
  if {$mux eq ""} {
    error "trunk: no clock mux after port $port"
  }
  return $mux
}

proc find_insts {pattern master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# REGIONS
# One regional gate each, named u_gate_<region> under the clocking block. A gate that
# drives nothing has no region.
proc gate_regions {} {
  set regions {}
  foreach inst [find_insts *u_gate_* ICG*] {
    if {[regexp {u_gate_([A-Za-z0-9]+)[./]} [$inst getName] -> region]
        && [llength [input_iterms [output_net $inst]]] > 0} {
      lappend regions $region
    }
  }
  return [lsort -dictionary $regions]
}

proc regional_gate {region} {
  set found [find_insts "*u_gate_$region\[./\]*" ICG*]
  if {[llength $found] != 1} {
    error "trunk: [llength $found] clock gates found for region $region"
  }
  return [lindex $found 0]
}

proc divider_gate {} {
  set found [find_insts *divider* ICG*]
  if {[llength $found] != 1} {
    error "trunk: [llength $found] clock gates found in the cfg_clk divider"
  }
  return [lindex $found 0]
}

# Clock pins below a net, through the tree's buffers, inverters and leaf gates. Regional
# gates and muxes end the walk, since each starts a branch of its own.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets next]
    foreach iterm [input_iterms $next] {
      set inst [$iterm getInst]
      if {[is_repeater $inst] || ([is_leaf_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend nets [output_net $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc is_sram_pin {iterm} {
  global sram_masters
  return [expr {[[[$iterm getInst] getMaster] getName] in $sram_masters}]
}

proc is_block_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] && [$master getName] ni $::sram_masters}]
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc dbu_location {x y} {
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ARRIVALS
# New trunk cells are legalized before each timing, because a cell left where it was put
# may stand on a macro, and its wires would be priced round it. Once the trees stand, the
# trunk is timed on global routes: between the macros a branch can run two or three times
# its estimated length.
set trunk_routed 0
proc settle {} {
  detailed_placement
  if {$::trunk_routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc route_trunk {} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
  set ::trunk_routed 1
}

proc end_trunk_routes {} {
  global_route -end_incremental
  set ::trunk_routed 0
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Trunk decisions use the late rising arrival at the slow corner.
proc late_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc early_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
}

proc pin_slew {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] slew_max]
}

# A block's own insertion delay behind a clock pin, from the max_clock_tree_path table of
# its slow view (or the given one) at the slew that reaches the pin. A view written before
# the block's tree has a single value there.
proc block_insertion {iterm {table max_clock_tree_path} {corner slow}} {
  global slice_views
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set key $master/$pin/$table/$corner
  if {![info exists ::block_insertion_table($key)]} {
    set stream [open $slice_views/${master}_$corner.lib]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$pin\")" $text]
    set path [string first $table $text $start]
    if {$start < 0 || $path < 0} {
      error "trunk: no $table for $master/$pin in the slow view"
    }
    regexp {cell_rise\((\w+)\)} [string range $text $path end] -> template
    regexp {values\s*\("([^"]+)"\)} [string range $text $path end] -> values
    if {$template eq "scalar"} {
      set slews {0 1}
      set values [list $values $values]
    } else {
      set head [string first "lu_table_template($template)" $text]
      regexp {index_1\s*\("([^"]+)"\)} [string range $text $head end] -> slews
      set slews [split $slews ,]
      set values [split $values ,]
    }
    set ::block_insertion_table($key) [list $slews $values]
  }
  lassign $::block_insertion_table($key) slews values
  set slew [expr {$corner eq "slow" ? [pin_slew $iterm] : [get_property [sta::db_to_sta_pin $iterm] slew_min]}]
  set index 0
  while {$index < [llength $slews] - 2 && $slew > [lindex $slews [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $slews $index [expr {$index + 1}]] s0 s1
  lassign [lrange $values $index [expr {$index + 1}]] v0 v1
  return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Arrival at the registers behind a sink: the pin itself, or a block's register tree.
proc sink_arrival {iterm} {
  set arrival [late_arrival $iterm]
  if {[is_block_pin $iterm]} {
    set arrival [expr {$arrival + [block_insertion $iterm]}]
  }
  return $arrival
}

proc register_sinks {net} {
  set sinks {}
  foreach iterm [tree_sinks $net] {
    if {![is_sram_pin $iterm] && ![is_clock_gate [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Least, mean and largest late arrival at the registers below a net.
proc register_arrivals {net} {
  set times {}
  foreach iterm [register_sinks $net] {
    lappend times [sink_arrival $iterm]
  }
  if {![llength $times]} {
    error "trunk: no registers below net [$net getName]"
  }
  return [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# HEADS
# The net where each region's branch starts, below its gate and any delay added to it.
proc branch_head {inst} {
  set net [output_net $inst]
  while {1} {
    set loads [input_iterms $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set next [[lindex $loads 0] getInst]
    if {![string match trunk_delay* [$next getName]]} {
      return $net
    }
    set net [output_net $next]
  }
}

proc trunk_heads {} {
  set heads {}
  foreach region [gate_regions] {
    dict set heads $region [branch_head [regional_gate $region]]
  }
  foreach {region name} {ungated trunk_ungated east trunk_east} {
    set root [[ord::get_db_block] findInst $name]
    if {$root ne "NULL"} {
      dict set heads $region [branch_head $root]
    }
  }
  dict set heads cfg [branch_head [cfg_root]]
  return $heads
}

# DELAY
# Delay buffers go in one after the other in front of the given pins, each at its place,
# and every round is timed again. Chains spread out as they are legalized, so each round
# adds only part of what is missing, sized by the rounds before.
proc add_delay {iterms location goal measure} {
  global delay_buffer balance_tolerance
  set pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]
  set step 13.0
  set missing [expr {$goal - [{*}$measure]}]
  while {$missing > $balance_tolerance} {
    set count [expr {max(1, int(0.6 * $missing / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -load_pins $pins -buffer_cell $delay_buffer -location $location \
        -buffer_name trunk_delay -net_name trunk_delay]
      set pins [list [sta::db_to_sta_pin [$buffer findITerm A]]]
    }
    settle
    set left [expr {$goal - [{*}$measure]}]

    # A round can read less than its cells add, or even later than before, where settling
    # moved other cells. Such a round keeps the old step, which a clamp to 5 ps had
    # replaced: the next round then took three buffers for 28 ps and ended 34 ps late.
    set gain [expr {($missing - $left) / $count}]
    if {$gain > 0.5 * $step} {
      set step $gain
    }
    set missing $left
  }
}

# REPORT
# Largest slew at the clock pins below a net, registers and macros alike.
proc clock_slew {net} {
  set slews {}
  foreach iterm [tree_sinks $net] {
    lappend slews [pin_slew $iterm]
  }
  return [tcl::mathfunc::max {*}$slews]
}

proc limit_note {value limit} {
  return [expr {$value > $limit ? "  over $limit" : ""}]
}

proc report_trunk {file} {
  global gate_latency_limit register_latency_limit region_skew_limit hierarchy_skew_limit
  global rx_latency_limit rx_skew_limit clock_slew_limit sram_lead
  set stream [open $file w]
  puts $stream "Late arrivals at the slow corner, early ones at the fast corner, in ps from the core_clk port."
  puts $stream "A slice's registers count at its clock pin plus the insertion of its slow view."
  puts $stream ""
  puts $stream [format "%-10s %12s %12s" gate "clock pin" "gated clock"]
  foreach region [gate_regions] {
    set gate [regional_gate $region]
    set latency [late_arrival [$gate findITerm CLK]]
    puts $stream [format "%-10s %12.1f %12.1f%s" $region $latency \
      [late_arrival [$gate findITerm GCLK]] [limit_note $latency $gate_latency_limit]]
  }
  set divider [divider_gate]
  puts $stream [format "%-10s %12.1f %12.1f" divider [late_arrival [$divider findITerm CLK]] \
    [late_arrival [$divider findITerm GCLK]]]

  puts $stream ""
  puts $stream [format "%-10s %6s %10s %10s %10s %10s %10s %10s" region sinks "late min" "late mean" \
    "late max" "late skew" "early min" "slew"]
  set means {}
  set core_times {}
  dict for {region head} [trunk_heads] {
    lassign [register_arrivals $head] least mean most
    set early {}
    foreach iterm [register_sinks $head] {
      if {![is_block_pin $iterm]} {
        lappend early [early_arrival $iterm]
      }
    }
    set early_text [expr {[llength $early] ? [format %.1f [tcl::mathfunc::min {*}$early]] : "block"}]
    set skew [expr {$most - $least}]
    set slew [clock_slew $head]
    puts $stream [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f %10s %10.1f%s%s%s" $region \
      [llength [register_sinks $head]] $least $mean $most $skew $early_text $slew \
      [limit_note $most $register_latency_limit] [limit_note $skew $region_skew_limit] \
      [limit_note $slew $clock_slew_limit]]
    dict set means $region $mean
    if {$region eq "cfg"} {
      set cfg_window [list $least $most]
    } else {
      lappend core_times $least $most
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  puts $stream [format "spread of the region means: %.1f ps" $spread]
  set core_least [tcl::mathfunc::min {*}$core_times]
  set core_most [tcl::mathfunc::max {*}$core_times]
  lassign $cfg_window cfg_least cfg_most
  puts $stream [format "core_clk registers: %.1f to %.1f ps" $core_least $core_most]
  puts $stream [format "cfg_clk registers: %.1f to %.1f ps%s" $cfg_least $cfg_most \
    [expr {$cfg_least < $core_least || $cfg_most > $core_most ? "  outside the core_clk window" : ""}]]
  set hierarchy_skew [expr {max($core_most, $cfg_most) - min($core_least, $cfg_least)}]
  puts $stream [format "skew across the hierarchy: %.1f ps%s" $hierarchy_skew \
    [limit_note $hierarchy_skew $hierarchy_skew_limit]]

  puts $stream ""
  puts $stream [format "%-10s %6s %12s %12s %12s" region srams "late min" "late max" "lead"]
  dict for {region head} [trunk_heads] {
    set times {}
    foreach iterm [tree_sinks $head] {
      if {[is_sram_pin $iterm]} {
        lappend times [late_arrival $iterm]
      }
    }
    if {[llength $times]} {
      set lead [expr {[dict get $means $region] - [mean $times]}]
      lassign $sram_lead least most
      puts $stream [format "%-10s %6d %12.1f %12.1f %12.1f%s" $region [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $lead \
        [expr {$lead < $least || $lead > $most ? "  outside $least to $most" : ""}]]
    }
  }

  # The slice's earliest and latest rx registers come from the two insertion tables of its
  # slow view, so their difference also holds the view's derates.
  puts $stream ""
  puts $stream "rx trees, in ps from each rx_clk port"
  puts $stream [format "%-10s %12s %12s %12s %12s %10s" lane "rx pin" "pin slew" "first reg" "last reg" "spread"]
  foreach region [gate_regions] {
    if {![regexp {^slice(\d+)$} $region -> lane]} {
      continue
    }
    set pin [[[ord::get_db_block] findInst u_slice$lane] findITerm rx_clk]
    set arrival [late_arrival $pin]
    set first [expr {$arrival + [block_insertion $pin min_clock_tree_path]}]
    set last [expr {$arrival + [block_insertion $pin]}]
    set slew [pin_slew $pin]
    puts $stream [format "%-10s %12.1f %12.1f %12.1f %12.1f %10.1f%s%s%s" rx_clk$lane $arrival $slew \
      $first $last [expr {$last - $first}] [limit_note $last $rx_latency_limit] \
      [limit_note [expr {$last - $first}] $rx_skew_limit] [limit_note $slew $clock_slew_limit]]
  }
  close $stream
}
