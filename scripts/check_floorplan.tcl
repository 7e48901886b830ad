# INPUTS
set level $::env(LEVEL)
set def_file $::env(DEF)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_dir [file dirname [file dirname [file normalize [info script]]]]

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures level
  if {$failures > 0} {
    puts "check_floorplan $level: $failures checks failed"
    exit 1
  }
  puts "check_floorplan $level: all checks passed"
  exit 0
}

# TARGETS
# Utilization of the slice after placement, and the least gap between a macro and a standard cell,
# which keeps the macro pins reachable and the short rows beside it free of cells.
set slice_utilization {57.0 68.0}
set least_keepout_um 1.0
set most_aspect 1.2
set most_chain_flops 1500

set limits_file $project_dir/signoff/$level.limits.toml
if {![file readable $limits_file]} {
  verdict limits 0 "cannot read $limits_file"
  finish
}
set stream [open $limits_file]
set limits_text [read $stream]
close $stream
if {![regexp {(?n)^\s*top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer]
    || ![regexp {(?n)^\s*top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer]} {
  verdict limits 0 "no routing layers in $limits_file"
  finish
}

# DESIGN
if {![file readable $def_file]} {
  verdict design 0 "cannot read $def_file"
  finish
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_2048x39}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
if {$level eq "pdu"} {
  read_lef $::env(SLICE_VIEWS)/pdu_slice.lef
}
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
verdict design 1 [format "%s, die %.2f x %.2f um, %d instances" $def_file $die_width $die_height [llength [$block getInsts]]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# PLACEMENT
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
verdict placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances not placed [lrange $unplaced 0 4]"

# OUTLINE AND UTILIZATION
if {$level eq "pdu_slice"} {
  set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  lassign $slice_utilization lowest highest
  verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%.1f%% of the core (%.1f of %.1f um2), planned 62%%, allowed %.0f to %.0f%%" $utilization $cell_area $core_area $lowest $highest]

  set column 0.0
  foreach master $sram_masters {
    if {$master ne "fakeram7_2048x39"} {
      set height [um [[$db findMaster $master] getHeight]]
      set column [expr {$column + ($master eq "fakeram7_64x256" ? 2 * $height : $height)}]
    }
  }
  verdict height [expr {abs($die_height - $column) <= 2.0}] [format "die %.2f um against the SRAM column of %.2f um" $die_height $column]
} else {
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  verdict aspect [expr {$aspect <= $most_aspect}] [format "%.3f, at most %.1f" $aspect $most_aspect]
}

# MACROS
# Each macro lies inside the core, overlaps no other, and keeps standard cells at a distance.
set outside {}
set overlaps {}
set macro_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$macro getName]
  }
  foreach {name x0 y0 x1 y1} $macro_boxes {
    if {[$box xMax] > $x0 && $x1 > [$box xMin] && [$box yMax] > $y0 && $y1 > [$box yMin]} {
      lappend overlaps "[$macro getName]/$name"
    }
  }
  lappend macro_boxes [$macro getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set crowded {}
set least_gap 1000000000
set keepout [ord::microns_to_dbu $least_keepout_um]
foreach inst $cells {
  set box [$inst getBBox]
  set cx0 [$box xMin]
  set cy0 [$box yMin]
  set cx1 [$box xMax]
  set cy1 [$box yMax]
  foreach {name x0 y0 x1 y1} $macro_boxes {
    set distance [expr {max(0, $x0 - $cx1, $cx0 - $x1, $y0 - $cy1, $cy0 - $y1)}]
    set least_gap [expr {min($least_gap, $distance)}]
    if {$distance < $keepout} {
      lappend crowded "[$inst getName] [format %.2f [um $distance]] um from $name"
    }
  }
}
if {[llength $macros] > 0} {
  set least_gap [um $least_gap]
  verdict macros_inside [expr {[llength $outside] == 0}] "[llength $outside] of [llength $macros] macros outside the core [lrange $outside 0 3]"
  verdict macros_apart [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs [lrange $overlaps 0 3]"
  verdict keepout [expr {[llength $crowded] == 0}] \
    [format "%d cells closer than %.1f um to a macro, least gap %.2f um %s" [llength $crowded] $least_keepout_um $least_gap [lrange $crowded 0 2]]
}

# Macros keep the orientation of the rows, and each lane's SRAMs and slice turn their pins towards each other.
proc pin_centre_x {inst prefix} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ($prefix ne "" && ![string match $prefix* $name])} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

if {$level eq "pdu"} {
  set turned {}
  foreach macro $macros {
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      lappend turned "[$macro getName] [$macro getOrient]"
    }
  }
  verdict orientation [expr {[llength $turned] == 0}] "[llength $turned] macros turned off the rows [lrange $turned 0 3]"

  set facing {}
  set lanes 0
  for {set lane 0} {$lane < 8} {incr lane} {
    set slice [$block findInst u_slice$lane]
    if {$slice eq "NULL"} {
      lappend facing "no u_slice$lane"
      continue
    }
    incr lanes
    foreach wrapper {u_pool_lo u_pool_hi u_ctx_main u_ctx_run} prefix {pool_ pool_ ctx_ ctx_} {
      set sram [$block findInst $wrapper$lane.u_macro]
      if {$sram eq "NULL"} {
        lappend facing "no $wrapper$lane.u_macro"
        continue
      }
      set west [expr {[centre_x $sram] < [centre_x $slice]}]
      set sram_pins_east [expr {[pin_centre_x $sram ""] > [centre_x $sram]}]
      set slice_pins_east [expr {[pin_centre_x $slice $prefix] > [centre_x $slice]}]
      if {$sram_pins_east != $west || $slice_pins_east == $west} {
        lappend facing "$wrapper$lane ([$sram getOrient]) and u_slice$lane ([$slice getOrient])"
      }
    }
  }
  verdict pins_facing [expr {[llength $facing] == 0}] "[llength $facing] SRAMs whose pins do not face their slice's, of $lanes lanes [lrange $facing 0 3]"
}

# PIN SIDES
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}]]
  set nearest ""
  set least 1e18
  foreach {side distance} $gaps {
    if {$distance < $least} {
      set least $distance
      set nearest $side
    }
  }
  if {$least > [ord::microns_to_dbu 0.5]} {
    return inside
  }
  return $nearest
}

if {$level eq "pdu_slice"} {
  set side_rules {
    rx_*   south
    pl_*   north
    ctx_*  west
    pool_* west
    tag_*  east
    ev_*   east
    host_* east
    gate_* east
  }
} else {
  set side_rules {
    rx_clk*    south
    rx_rst_n*  south
    rx*_*      south
    pl*_*      north
    ev_*       east
    s_axi_*    east
    cfg_phase  east
    cfg_rst_n  east
    core_clk   south
    core_rst_n south
    scan_*     south
    test_mode  south
  }
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {pattern wanted} $side_rules {
    if {[string match $pattern $name]} {
      incr checked
      set side [side_of $bterm]
      if {$side ne $wanted} {
        lappend misplaced "$name $side"
      }
      break
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $checked > 0}] "[llength $misplaced] of $checked pins on the wrong side [lrange $misplaced 0 5]"

# The top's lane pins stand beside their slice: rx under it, pl above it.
if {$level eq "pdu"} {
  set astray {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set slice [$block findInst u_slice$lane]
    if {$slice eq "NULL"} {
      continue
    }
    set box [$slice getBBox]
    set reach [ord::microns_to_dbu 40.0]
    foreach bterm [$block getBTerms] {
      if {[string match rx${lane}_* [$bterm getName]] || [string match pl${lane}_* [$bterm getName]]} {
        set pin [$bterm getBBox]
        if {[$pin xMax] < [$box xMin] - $reach || [$pin xMin] > [$box xMax] + $reach} {
          lappend astray [$bterm getName]
        }
      }
    }
  }
  verdict lane_pins [expr {[llength $astray] == 0}] "[llength $astray] lane pins more than 40 um beside their slice [lrange $astray 0 5]"
}

# ROUTING LAYERS
set signal_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

# Supply pins may reach the top supply layer, signal pins only the top signal layer.
set high_pins {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high_pins "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $top_layer (signals) or $top_supply_layer (supplies) [lrange $high_pins 0 3]"

set high_supply {}
set supply_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      incr supply_wires
      if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
        lappend high_supply "[$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict supply_layers [expr {$supply_wires > 0 && [llength $high_supply] == 0}] \
  "$supply_wires grid wires, [llength $high_supply] above $top_supply_layer [lrange $high_supply 0 3]"

# The layout's own setting of the signal layers, wherever the level's scripts give it.
set settings {}
foreach script [concat [glob -nocomplain $project_dir/flow/*.tcl] [glob -nocomplain $project_dir/flow/$level/*.tcl]] {
  set stream [open $script]
  set text [read $stream]
  close $stream
  foreach {line low high} [regexp -all -inline {(?:set_routing_layers[^\n]*-signal|set\s+signal_layers)\s+\{?\s*(\w+)\s*-\s*(\w+)} $text] {
    lappend settings [list [file tail $script] $low $high]
  }
}
set wrong_settings {}
foreach setting $settings {
  lassign $setting script low high
  set layer [$tech findLayer $high]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $signal_level} {
    lappend wrong_settings "$script up to $high"
  }
}
verdict layer_setting [expr {[llength $settings] > 0 && [llength $wrong_settings] == 0}] \
  "[llength $settings] settings of the signal layers in flow/, [llength $wrong_settings] above $top_layer $wrong_settings"

# SCAN CHAINS
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_plain_flop {inst} {
  return [regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc passes_signal {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# The scan inputs and scan outputs that a net reaches, through buffers and inverters.
proc reached {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[lsearch -exact $seen $current] >= 0} {
      continue
    }
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst $pin]
      } elseif {[passes_signal $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

# The clock that reaches a flop: the port at the root, through buffers, inverters and clock gates,
# and through the functional input of a clock mux. A divider's gate makes a clock of its own.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  set path ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      return "[$bterm getName]$path"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match *divider* [$driver getName]]} {
        set path "/divided$path"
      }
      set iterm [$driver findITerm CLK]
    } elseif {[string match AO22* $master]} {
      set iterm [$driver findITerm A1]
    } elseif {[passes_signal $driver]} {
      set iterm [$driver findITerm A]
    } else {
      return "through $master"
    }
  }
  return "too deep"
}

# Synchronizers stand only behind the project's wrappers, whose first flop is named stage1.
proc is_synchronizer_head {inst} {
  return [string match *.stage1* [$inst getName]]
}

# Each slice has two rx_clk chains and twelve core_clk chains; the top's own sit above the slices'.
set slice_chains 14
if {$level eq "pdu_slice"} {
  set chains {}
  for {set bit 0} {$bit < $slice_chains} {incr bit} {
    lappend chains $bit [expr {$bit < 2 ? "rx_clk" : "core_clk"}]
  }
} else {
  set top_first [expr {8 * $slice_chains}]
  set chains {}
  foreach {offset domain} {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk/divided 5 core_clk} {
    lappend chains [expr {$top_first + $offset}] $domain
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    for {set bit 0} {$bit < $slice_chains} {incr bit} {
      lappend chains [expr {$slice_chains * $lane + $bit}] "u_slice$lane scan_in\[$bit\]"
    }
  }
}

set plain {}
set scan_flops 0
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[is_plain_flop $inst]} {
    lappend plain [$inst getName]
  }
}
verdict scan_swap [expr {[llength $plain] == 0 && $scan_flops > 0}] "$scan_flops scan flops, [llength $plain] flops and latches left without scan [lrange $plain 0 3]"

set chain_faults {}
set chained 0
set longest 0
foreach {bit wanted} $chains {
  set input [$block findBTerm "scan_in\[$bit\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$bit\] missing or open"
    continue
  }
  set next [reached [$input getNet]]
  set length 0
  set domains {}
  set last ""
  set ending ""
  while {1} {
    if {[llength $next] != 1} {
      set ending "branches into [llength $next] loads"
      break
    }
    lassign [lindex $next 0] kind object pin
    if {$kind eq "port"} {
      set ending [$object getName]
      break
    }
    if {$kind eq "block"} {
      if {"[$object getName] $pin" ne $wanted} {
        set ending "enters [$object getName] $pin"
        break
      }
      set out_pin [string map {scan_in scan_out} $pin]
      set out [$object findITerm $out_pin]
      set next [reached [$out getNet]]
      set domains [list $wanted]
      continue
    }
    incr length
    if {$length > 100000} {
      set ending "loops"
      break
    }
    set last $object
    set root [clock_root $object]
    if {[lsearch -exact $domains $root] < 0} {
      lappend domains $root
    }
    set next [reached [[$object findITerm QN] getNet]]
  }
  set chained [expr {$chained + $length}]
  set longest [expr {max($longest, $length)}]
  if {$ending ne "scan_out\[$bit\]"} {
    lappend chain_faults "scan_in\[$bit\] ends at $ending"
  }
  if {$domains ne [list $wanted]} {
    lappend chain_faults "scan_in\[$bit\] clocked by $domains, planned $wanted"
  }
  if {$length > $most_chain_flops} {
    lappend chain_faults "scan_in\[$bit\] holds $length flops"
  }
  if {$last ne "" && [is_synchronizer_head $last]} {
    lappend chain_faults "scan_in\[$bit\] ends on synchronizer head [$last getName]"
  }
}
verdict chains [expr {[llength $chain_faults] == 0}] \
  "[expr {[llength $chains] / 2}] chains, longest $longest flops, [llength $chain_faults] faults [lrange $chain_faults 0 4]"
verdict chained_flops [expr {$chained == $scan_flops}] "$chained of the level's $scan_flops scan flops are in a chain"

finish
