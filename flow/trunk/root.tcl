# ROOT
# The scan mux sits on the core_clk pin and the root buffer right above it, so the gates
# are reached within a few microns of the pin.
set block [ord::get_db_block]
set core_pin [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$core_pin xMin] + [$core_pin xMax]) / 2}]
set pin_y [$core_pin yMax]
set pitch [ord::microns_to_dbu 1.0]

set root_mux [port_mux core_clk]
$root_mux setLocation $pin_x [expr {$pin_y + 2 * $pitch}]
set select [own_inverter $root_mux]
if {$select ne ""} {
  $select setLocation [expr {$pin_x - 2 * $pitch}] [expr {$pin_y + 2 * $pitch}]
}
set root_buffer [insert_buffer -net [output_net $root_mux] -buffer_cell $trunk_buffer \
  -location [dbu_location $pin_x [expr {$pin_y + 4 * $pitch}]] \
  -buffer_name trunk_root -net_name trunk_root]
$root_buffer rename trunk_root
set root_net [output_net $root_buffer]

# LOW VT
# The root mux and the regional gates lie ahead of every branch, and their low-Vt
# flavors are some 20 ps faster together at the slow corner. The gates take the SLVT
# flavor, below.
proc swap_vt {inst flavor} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$flavor swapped]} {
    error "trunk: no flavor in cell name $name"
  }
  set master [[ord::get_db] findMaster $swapped]
  if {$master eq "NULL"} {
    error "trunk: no cell $swapped for [$inst getName]"
  }
  $inst swapMaster $master
}

swap_vt $root_mux L

# GATE ENABLES
# The regional gates stand at the root, some 540 ps ahead of the gate controller's
# registers that drive their enables, so an enable has about 160 ps. An RVT scan flop
# took 107 ps of it for its clock to output, and the enables missed by up to 62 ps. The
# registers within two cells of a gate's enable take their SLVT flavor, as does the gate
# for its enable setup. The divider's registers run on the early divider tap, and those
# that feed them from the ungated branch are made SLVT for the same reason (run_seen into
# the divider's pass register missed by 47 ps).
proc registers_behind {iterm} {
  set registers {}
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      set driver [driver_inst $net]
      if {$driver eq ""} {
        continue
      }
      if {[$driver findITerm CLK] ne "NULL" && ![is_clock_gate $driver]} {
        dict set registers [$driver getName] $driver
      } elseif {$level < 2} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $registers]
}

set early_ends {}
foreach region [gate_regions] {
  set gate [regional_gate $region]
  lappend early_ends [$gate findITerm ENA]
  swap_vt $gate SL
}
foreach register [concat [find_insts *divider* DFF*] [find_insts *divider* SDF*]] {
  lappend early_ends [$register findITerm D]
}
set fast_registers {}
foreach iterm $early_ends {
  foreach register [registers_behind $iterm] {
    if {![string match *divider* [$register getName]]} {
      dict set fast_registers [$register getName] $register
    }
  }
}
if {![dict size $fast_registers]} {
  error "trunk: no register found behind the regional gates' enables"
}
foreach register [dict values $fast_registers] {
  swap_vt $register SL
}
puts "trunk: [dict size $fast_registers] registers behind the gates' enables and the divider made SLVT"

# GATES
# The gates stand in a row above the root buffer, ordered by where their regions lie, so
# that no two branches cross near the root.
set gate_order {}
foreach region [gate_regions] {
  set gate [regional_gate $region]
  lassign [centroid [tree_sinks [output_net $gate]]] region_x region_y
  lappend gate_order [list $region_x $gate]
}
set row_width 0
foreach item $gate_order {
  set row_width [expr {$row_width + [[[lindex $item 1] getMaster] getWidth] + $pitch}]
}
set gate_x [expr {$pin_x - $row_width / 2}]
foreach item [lsort -integer -index 0 $gate_order] {
  set gate [lindex $item 1]
  $gate setLocation $gate_x [expr {$pin_y + 7 * $pitch}]
  set gate_x [expr {$gate_x + [[$gate getMaster] getWidth] + $pitch}]
}

# DIVIDER
# The cfg_clk divider (its gate, its register and a shift mux if it has one) stands at the
# east end of the row, so that its tap from the root stays a few microns long.
set divider [divider_gate]
set divider_cells [concat [list $divider] [find_insts *divider* DFF*] [find_insts *divider* SDF*]]
set cfg_mux [mux_after [output_net $divider]]
if {$cfg_mux ne ""} {
  lappend divider_cells $cfg_mux
  if {[own_inverter $cfg_mux] ne ""} {
    lappend divider_cells [own_inverter $cfg_mux]
  }
}
set divider_x [expr {$gate_x + 2 * $pitch}]
foreach inst $divider_cells {
  $inst setLocation $divider_x [expr {$pin_y + 7 * $pitch}]
  set divider_x [expr {$divider_x + [[$inst getMaster] getWidth] + $pitch}]
}

# TAPS
# The root drives the gates and three taps. The ungated registers (gate controller,
# synchronizers, resets) hang on one tap, and the divider on the other, which is delayed
# into its planned window.
set divider_ids [lmap inst $divider_cells {$inst getId}]
set divider_pins {}
set ungated_pins {}
set east_pins {}
foreach iterm [input_iterms $root_net] {
  set inst [$iterm getInst]
  if {[$inst getId] in $divider_ids} {
    lappend divider_pins [sta::db_to_sta_pin $iterm]
  } elseif {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "east_port"} {
    lappend east_pins [sta::db_to_sta_pin $iterm]
  } elseif {![is_clock_gate $inst] || [is_leaf_gate $inst]} {
    lappend ungated_pins [sta::db_to_sta_pin $iterm]
  }
}
set ungated_tap [insert_buffer -load_pins $ungated_pins -buffer_cell $tap_buffer \
  -location [dbu_location [expr {$pin_x - 4 * $pitch}] [expr {$pin_y + 10 * $pitch}]] \
  -buffer_name trunk_ungated -net_name trunk_ungated]
$ungated_tap rename trunk_ungated

# The cfg_phase flop stands at its port on the east edge, some 280 um from the root. On
# the ungated tree it came 60 ps after every other register there, so it takes a tap and
# a planned branch of its own.
if {[llength $east_pins]} {
  set east_tap [insert_buffer -load_pins $east_pins -buffer_cell $tap_buffer \
    -location [dbu_location [expr {$pin_x + 6 * $pitch}] [expr {$pin_y + 10 * $pitch}]] \
    -buffer_name trunk_east -net_name trunk_east]
  $east_tap rename trunk_east
}

set divider_tap [insert_buffer -load_pins $divider_pins -buffer_cell $delay_buffer \
  -location [dbu_location [expr {$pin_x + 4 * $pitch}] [expr {$pin_y + 10 * $pitch}]] \
  -buffer_name trunk_divider -net_name trunk_divider]
$divider_tap rename trunk_divider

# RX MUXES
# Each rx lane's scan mux stands beside its port, so that the lane's clock runs once from
# the port to its slice instead of through the centre and back. The muxes leave the
# clocking block's placement region for it.
foreach region [gate_regions] {
  if {![regexp {^slice(\d+)$} $region -> lane]} {
    continue
  }
  set port_box [[$block findBTerm rx_clk$lane] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {[$port_box yMax] + 2 * $pitch}]
  set rx_mux [port_mux rx_clk$lane]
  set select [own_inverter $rx_mux]
  foreach inst [list $rx_mux $select] offset {0 2} {
    if {$inst eq ""} {
      continue
    }
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $inst setLocation [expr {$port_x + $offset * $pitch}] $port_y
  }
}
