# MACRO PLACEMENT
# Lanes 0 and 1 form the west pair and lanes 2 and 3 the east pair, with u_slice4 to
# u_slice7 above u_slice0 to u_slice3. In each pair the left slice is R0 with its SRAM
# column flipped MY on its west side, and the right slice is MY with its column R0 on its
# east side, so both SRAM columns face their slice and the slices face each other.
set block [ord::get_db_block]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus LOCKED
}

# Pins on M5 of a slice stay on the top's tracks: R0 origins sit on the M5 grid, and MY
# origins sit so that the mirrored pins land on it.
proc slice_x {x orientation width} {
  set pitch 0.048
  set offset 0.012
  set x [expr {$pitch * ceil($x / $pitch - 1e-9)}]
  if {$orientation eq "MY"} {
    set shift [expr {fmod(2 * $offset - $x - $width, $pitch)}]
    set x [expr {$x + ($shift < 0 ? $shift + $pitch : $shift)}]
  }
  return $x
}

set south_y $south_strip
set north_y [expr {$south_y + $tile_height + $spine_height}]
set pair_x [list $edge_margin [expr {$edge_margin + $pair_width + $centre_width}]]

for {set lane 0} {$lane < 4} {incr lane} {
  set origin [lindex $pair_x [expr {$lane / 2}]]
  if {$lane % 2 == 0} {
    set orientation R0
    set column_orientation MY
    set x [slice_x [expr {$origin + $column_width + $sram_gap}] R0 $slice_width]
  } else {
    set orientation MY
    set column_orientation R0
    set x [slice_x [expr {$origin + $tile_width + $pair_channel}] MY $slice_width]
  }

  foreach slice [list $lane [expr {$lane + 4}]] row_y [list $south_y $north_y] {
    place_fixed [find_macro "^u_slice$slice\$"] $x $row_y $orientation

    # The column stacks from the row's south edge, each macro's pin edge against the gap and
    # two tracks above the macro below.
    set y $row_y
    foreach {wrapper master_name prefix first width} $sram_column {
      set inst [find_macro "^$wrapper$slice\[./\]u_macro\$"]
      set master [$inst getMaster]
      set macro_width [ord::dbu_to_microns [$master getWidth]]
      if {$column_orientation eq "MY"} {
        set macro_x [expr {$x - $sram_gap - $macro_width}]
      } else {
        set macro_x [expr {$x + $slice_width + $sram_gap}]
      }
      place_fixed $inst $macro_x $y $column_orientation
      set y [expr {$y + [ord::dbu_to_microns [$master getHeight]] + $sram_stack_gap}]
    }
  }
}

# PAIR CHANNELS
# Each pair channel carries the tag, event, host and gate wires of two slices to the
# spine, close to what its own tracks hold. A soft blockage keeps the placer's cells out
# of it, so its tracks serve those wires. Its rows stay, for the taps and for the
# buffers that repair puts there. Where the netlist has pair stages, the band beside the
# slices' reset and fence pins (40 to 100 um up the tile) stays open for them.
set pair_stage_band {40.0 100.0}
set pair_stages 0
foreach inst [$block getInsts] {
  if {[string match u_pair_stage* [$inst getName]]} {
    incr pair_stages
  }
}
for {set pair 0} {$pair < 2} {incr pair} {
  set left_slice [$block findInst u_slice[expr {2 * $pair}]]
  set right_slice [$block findInst u_slice[expr {2 * $pair + 1}]]
  set x1 [ord::dbu_to_microns [[$left_slice getBBox] xMax]]
  set x2 [ord::dbu_to_microns [[$right_slice getBBox] xMin]]
  foreach row_y [list $south_y $north_y] {
    set top [expr {$row_y + $tile_height}]
    if {$pair_stages} {
      lassign $pair_stage_band low high
      create_blockage -soft -region [list $x1 $row_y $x2 [expr {$row_y + $low}]]
      create_blockage -soft -region [list $x1 [expr {$row_y + $high}] $x2 $top]
    } else {
      create_blockage -soft -region [list $x1 $row_y $x2 $top]
    }
  }
}

# TAG TABLE
# The first bank faces east and the second west across the tag logic channel; the third
# stands behind the second with its pins in the gap.
set centre_x [expr {$edge_margin + $pair_width}]
set tag_y [snap [expr {$south_y + $clock_zone}]]
set tag_x [expr {$centre_x + ($centre_width - ($tag_row - 2 * $macro_halo)) / 2}]
foreach bank {0 1 2} orientation {MY R0 R0} step [list 0 [expr {$tag_width + $tag_logic_channel}] \
    [expr {2 * $tag_width + $tag_logic_channel + $tag_gap}]] {
  place_fixed [find_macro "^u_tag_table\[./\]u_bank$bank\[./\]u_macro\$"] \
    [expr {$tag_x + $step}] $tag_y $orientation
}

# LOGIC REGIONS
# The clock root muxes, the regional gates, the divider and the gate controller are held
# under the tag table, beside the core_clk pin in the middle of the south edge. The tag
# unit stays beside its table, whose address pins face the logic channel near its north
# end, and the event queue and the register file fill the centre's part of the spine,
# where the wires of all eight slices and of the east ports meet. Every cell of a unit
# carries the unit's path in its name, so a region holds its gates as well as its flops.
#
# The reset synchronizers drive pins in all eight slices, whose own paths behind those
# pins take 340 to 460 ps. Under the tag table they were 500 um from the north row, so
# they stand in the spine with the event queue, at most 300 um from any slice. The
# cfg_phase port has 570 ps of its 709 ps outside, so its flop stands at the port on the
# east edge.
proc hold_in_region {name pattern box} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    puts "top: no cell for region $name"
    return
  }

  set region [odb::dbRegion_create $block $name]
  set group [odb::dbGroup_create $region $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    $group addInst $inst
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  odb::dbStringProperty_create $region pattern $pattern
  set region_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  puts [format "top: %d cells held in region %s, %.1f um2 of %.1f um2 (%.0f%%)" \
    [llength $members] $name $area $region_area [expr {100 * $area / $region_area}]]
}

set centre_left [expr {$centre_x + $macro_halo}]
set centre_right [expr {$centre_x + $centre_width - $macro_halo}]
set spine_low [expr {$south_y + $tile_height}]
set spine_high [expr {$spine_low + $spine_height}]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
hold_in_region east_port {^u_clocking[./]cfg_phase} \
  [list [expr {$die_right - $edge_margin - 10.0}] $spine_low [expr {$die_right - $edge_margin}] $spine_high]
hold_in_region host_and_events {^u_(events|regs|resets)[./]|^u_clocking[./]spine_} \
  [list $centre_left $spine_low $centre_right $spine_high]
hold_in_region clock_root {^u_clocking[./](?!u_wptr_sync)} \
  [list $centre_left [expr {$south_y + $macro_halo}] $centre_right [expr {$tag_y - $macro_halo}]]
hold_in_region tag_unit {^u_tag(_table)?[./]} [list $centre_left $tag_y $centre_right $spine_low]

# RELAYS AND PORT STAGES
# Each south slice's placement relay stands in the north port strip above its lane, beside
# its pl ports, so that pl_ready reaches the relay's load enable in a short wire. The
# slice's pl outputs cross the north row to the relay in a cycle of their own. The ev port
# stage stands at the east edge beside the ev pins, clear of lane 3's pl crossing drivers
# at the foot of the spine and of the north column's rx landing and return drivers. Each
# pair stage stands in its pair channel, where the reset and fence pins of both slices face
# each other.
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
for {set lane 0} {$lane < 4} {incr lane} {
  set slice_box [[$block findInst u_slice$lane] getBBox]
  set column_box [[find_macro "^u_pool_lo$lane\[./\]u_macro\$"] getBBox]
  set x1 [ord::dbu_to_microns [expr {min([$slice_box xMin], [$column_box xMin])}]]
  set x2 [ord::dbu_to_microns [expr {max([$slice_box xMax], [$column_box xMax])}]]
  hold_in_region pl_relay$lane "^u_pl_relay$lane\[./\]" \
    [list $x1 [expr {$north_y + $tile_height + $macro_halo}] $x2 $core_top]
}

set ev_port_width 30.0
set ev_port_right [expr {$die_right - $edge_margin - 10.0}]
hold_in_region ev_port {^u_ev_port[./]} [list [expr {$ev_port_right - $ev_port_width}] \
  [expr {$spine_low + 22.0}] $ev_port_right [expr {$spine_high - $macro_halo - 8.0}]]

# The write pointer synchronizers of a lane pair serve its two slices alone, four bits
# each, and stand with the pair stage. From the spine, the wires to the south row's
# slices missed by up to 161 ps after the tree.
for {set pair 0} {$pair < 4} {incr pair} {
  set lane [expr {2 * ($pair % 2) + 4 * ($pair / 2)}]
  set x1 [ord::dbu_to_microns [[[$block findInst u_slice$lane] getBBox] xMax]]
  set x2 [ord::dbu_to_microns [[[$block findInst u_slice[expr {$lane + 1}]] getBBox] xMin]]
  set row_y [expr {$pair < 2 ? $south_y : $north_y}]
  set bits [join [lmap bit {0 1 2 3 4 5 6 7} {expr {4 * $lane + $bit}}] |]
  lassign $pair_stage_band low high
  set pattern [format {^u_pair_stage%d[./]|^u_clocking[./]u_wptr_sync[./]stage[12]\\?\[(%s)\\?\]} $pair $bits]
  hold_in_region pair_stage$pair $pattern [list [expr {$x1 + $macro_halo}] [expr {$row_y + $low}] \
    [expr {$x2 - $macro_halo}] [expr {$row_y + $high}]]
}

# The clocking unit stays flat in the netlist, so its gates carry no unit's name. Such a
# gate joins the region of the cells it shares most nets with, over a few passes for gates
# that reach a region only through other gates. Nets of more than 16 pins are not counted.
# A gate on a net to a slice pin stays free: the inverter that drives every slice's
# core_rst_n joined the clock root region through one register there, and the reset
# then ran from the spine down to the south edge and back up to the north row.
proc drives_slices {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "pdu_slice"} {
        return 1
      }
    }
  }
  return 0
}

proc join_neighbours {passes} {
  set block [ord::get_db_block]
  set joined 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set moves {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst getGroup] ne "NULL" || [drives_slices $inst]} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            dict incr votes [$group getName]
          }
        }
      }
      if {[dict size $votes]} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        lappend moves $inst $best
      }
    }
    foreach {inst name} $moves {
      [$block findGroup $name] addInst $inst
    }
    incr joined [expr {[llength $moves] / 2}]
  }
  puts "top: $joined unnamed cells joined the region of their neighbours"
}
join_neighbours 3
