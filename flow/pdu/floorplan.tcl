# GEOMETRY
# Two rows of four lane tiles. A lane tile is a slice with its SRAM column on the outer
# side, and lanes face each other in pairs across a channel. The centre column between
# lanes 1 and 2 holds the clock root, the tag table and the top's logic, and the spine
# between the rows carries every wire from the lanes to the centre.
set row_height 0.27
set grid_step 0.192                 ;# M4, M5 and M6 tracks all repeat on it
set sram_gap 2.0                    ;# slice to SRAM column, straight M4 wires
set pair_channel 12.0
set port_strip 4.0
set edge_margin 2.0                 ;# west and east die edges
set macro_halo 2.0
set min_spine 45.0
set max_track_use 0.70
set max_aspect 1.2
set tag_logic_channel 10.0          ;# between the first two tag SRAMs, whose pins face it
set tag_gap 4.0                     ;# behind the second, for the third one's pins
set clock_zone 20.0                 ;# under the tag SRAMs, for the root and the gates

# Each SRAM's lowest pin lies 48 nm above its edge, and a wire into it came to 48 nm from the
# M4 obstruction of the SRAM below, where that wide shape needs 72 nm. Stacked SRAMs stand
# two M4 tracks apart, which keeps the pins on the tracks and the two obstructions 72 nm or
# more from each other (one track apart they broke that rule between themselves).
set sram_stack_gap 0.096

proc snap {value} {
  global grid_step
  return [expr {$grid_step * ceil($value / $grid_step - 1e-9)}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [master_size pdu_slice] slice_width slice_height
set column_width 0
foreach {wrapper master prefix first width} $sram_column {
  set column_width [expr {max($column_width, [lindex [master_size $master] 0])}]
}
set column_height [expr {[ord::dbu_to_microns [sram_column_height]] + ([llength $sram_column] / 5 - 1) * $sram_stack_gap}]
set tile_height [snap [expr {max($slice_height, $column_height)}]]
set tile_width [expr {$column_width + $sram_gap + $slice_width}]
set pair_width [expr {2 * $tile_width + $pair_channel}]
lassign [master_size fakeram7_2048x39] tag_width tag_height

# SPINE
# Every net from the two lanes of a pair, in both rows, to anything outside them crosses
# the spine beside the centre column, and so does every net from the east ports. The
# spine is as tall as M4 and M6 need for the larger of the two sides at 70% use, after
# the M6 supply straps.
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set m6_strap_share [expr {2 * ($m6_strap_width + $m6_strap_spacing) / $m6_strap_pitch}]
set tracks_per_um [expr {1 / 0.048 + (1 - $m6_strap_share) / 0.064}]

proc lane_of {name} {
  foreach pattern {{^u_slice(\d)$} {^u_(?:ctx_main|ctx_run|pool_lo|pool_hi)(\d)[./]}} {
    if {[regexp $pattern $name -> lane]} {
      return [expr {$lane % 4}]
    }
  }
  return ""
}

set crossing {west 0 east 0}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set sides {}
  foreach iterm [$net getITerms] {
    set lane [lane_of [[$iterm getInst] getName]]
    if {$lane eq ""} {
      dict set sides centre 1
    } else {
      dict set sides [expr {$lane < 2 ? "west" : "east"}] 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^(ev_|s_axi_|cfg_phase|cfg_rst_n)} [$bterm getName]]} {
      dict set sides east 1
    } elseif {[regexp {^(rx|pl)(\d)_} [$bterm getName]]} {
      continue
    } else {
      dict set sides centre 1
    }
  }
  foreach side {west east} {
    if {[dict exists $sides $side] && [dict size $sides] > 1} {
      dict incr crossing $side
    }
  }
}
set spine_nets [expr {max([dict get $crossing west], [dict get $crossing east])}]
set spine_height [snap [expr {max($min_spine, $spine_nets / ($max_track_use * $tracks_per_um))}]]

# SOUTH PORT STRIP
# Every rx wire of a north lane takes one driver in the south port strip, under the SRAM
# column of its lane, where its port is. The strip holds the two free edge rows, as many
# rows as those drivers fill at 60% use, and the macro halo.
set rx_driver_width 0.648 ;# BUFx8
set rx_crossings [llength [get_ports {rx4_valid rx4_data* rx4_first rx4_last rx4_bytes* rx4_conn* rx4_seq*}]]
set driver_rows [expr {ceil($rx_crossings * $rx_driver_width / (0.6 * $column_width))}]
set south_strip [snap [expr {max($port_strip, (2 + $driver_rows) * $row_height + $macro_halo)}]]

# NORTH PORT STRIP
# Each south lane's placement relay stands in the north strip above its lane, beside its
# pl ports, with a buffer at every pl output port. The strip holds the two free edge rows,
# as many rows as the largest relay and those buffers fill over the tile's width at 60%
# use, and the macro halo. Flops count as their scan twins.
set pl_port_buffer BUFx4f_ASAP7_75t_R
set relay_area {}
for {set lane 0} {$lane < 4} {incr lane} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^u_pl_relay$lane\[./\]" [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set master $twin
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lappend relay_area $area
}
set relay_area [tcl::mathfunc::max {*}$relay_area]
lassign [master_size $pl_port_buffer] buffer_width buffer_height
set pl_outputs [llength [get_ports -quiet {pl0_valid pl0_addr* pl0_data* pl0_be*}]]
set strip_area [expr {$relay_area + $pl_outputs * $buffer_width * $buffer_height}]
set relay_rows [expr {ceil($strip_area / (0.6 * $tile_width) / $row_height)}]
set north_strip [snap [expr {max($port_strip, (2 + $relay_rows) * $row_height + $macro_halo)}]]

# CENTRE COLUMN
# Wide enough for the three tag SRAMs in a row, and wider where the die would otherwise
# be more than 1.2 times as tall as it is wide.
set die_height [snap [expr {$south_strip + $north_strip + 2 * $tile_height + $spine_height}]]
set tag_row [expr {3 * $tag_width + $tag_logic_channel + $tag_gap + 2 * $macro_halo}]
set centre_width [snap $tag_row]
set die_width [expr {2 * $edge_margin + 2 * $pair_width + $centre_width}]
if {$die_height > $max_aspect * $die_width} {
  set centre_width [snap [expr {$centre_width + $die_height / $max_aspect - $die_width}]]
}
set die_width [snap [expr {2 * $edge_margin + 2 * $pair_width + $centre_width}]]

# The M5 supply straps (a pair 0.336 um wide every 5.4 um from 1.08 um, in the grid) run
# to the east edge of the core, which is the die's. At a die 605.952 um wide the last pair
# stood on the east ports' M4 pins, and the router left some 360 violations among them.
# The centre column grows until the last pair stands at least 1 um inside the edge.
set m5_strap_offset 1.08
set m5_strap_pitch 5.4
set m5_pair_width 0.336
while {fmod($die_width - $m5_strap_offset, $m5_strap_pitch) < $m5_pair_width + 1.0} {
  set centre_width [expr {$centre_width + $grid_step}]
  set die_width [snap [expr {2 * $edge_margin + 2 * $pair_width + $centre_width}]]
}

# Two free rows along the south and north edges keep the M5 straps off the pins there.
set edge [expr {2 * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge $die_width [expr {$die_height - $edge}]]

puts [format "top: slice %.3f x %.3f um, tile %.3f x %.3f um, pair %.3f um" \
  $slice_width $slice_height $tile_width $tile_height $pair_width]
puts [format "top: spine nets west %d east %d, %.2f tracks/um, spine %.3f um" \
  [dict get $crossing west] [dict get $crossing east] $tracks_per_um $spine_height]
puts [format "top: south strip %.3f um for %d rx drivers a lane in %d rows" \
  $south_strip $rx_crossings [expr {int($driver_rows)}]]
puts [format "top: north strip %.3f um for relays of %.1f um2 and %d port buffers a lane in %d rows" \
  $north_strip $relay_area $pl_outputs [expr {int($relay_rows)}]]
puts [format "top: centre %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $centre_width $die_width $die_height [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]
