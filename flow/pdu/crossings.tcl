# ROW CROSSINGS
# The pl wires of the south row and the rx wires of the north row cross the other row,
# about 221 um of SRAM column and slice where no cell can stand. Repair spaces its buffers
# about 50 um apart and then finds room for them only at the two ends, so these wires
# doubled back on themselves and filled the south port strip. Each of them gets one
# strong driver at the start of the crossing instead, held beside its slice pin or port,
# and no step buffers the wire behind it. A south slice's pl outputs are driven from the
# spine north of the slice up to its relay in the north port strip, and the relay's ready
# back down to the slice from the strip. These drivers may be resized, and so may the
# drivers of the north row's rx outputs (ready and refusals), above their SRAM column.
# The rx drivers fill the south port strip under their SRAM column, which the floorplan
# sized for them, so they keep their size. The slice's rx pins take 10 fF each, so each
# rx wire lands on a second BUFx8 in the spine above its column.
#
# Extracted as sign-off extracts them, crossings of some 290 um came to 560 to 660 ps of
# slew at their far end whatever their driver, because the wire's own RC sets it. The rx
# wires and their returns therefore pass a repeater halfway, in the rows beside the context
# SRAMs of the column they run over. The pl wires have no rows under them over the north
# slice, so each ends on a buffer of its own at the edge of the north strip, right above
# its slice pin.
set pl_driver BUFx12f_ASAP7_75t_R
set pl_port_buffer BUFx4f_ASAP7_75t_R
# A north slice's pl outputs have some 280 ps of setup in hand, but missed hold by up to
# 15 ps in shift mode against the relays' later clock, so their port buffers are delay cells.
set north_port_buffer HB2xp67_ASAP7_75t_R
set rx_driver BUFx8_ASAP7_75t_R
set halo 2.0 ;# macro halo of the floorplan
set row_height 0.27

proc x_range {names} {
  set block [ord::get_db_block]
  set low {}
  set high {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend low [ord::dbu_to_microns [$box xMin]]
    lappend high [ord::dbu_to_microns [$box xMax]]
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# A crossing's box stops where another region begins. The legalizer gives a site to one
# region only, and the east port region covers the east end of the spine.
proc clear_of_regions {box} {
  lassign $box x1 y1 x2 y2
  foreach region [[ord::get_db_block] getRegions] {
    foreach other [$region getBoundaries] {
      lassign [lmap value [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]] {ord::dbu_to_microns $value}] \
        left bottom right top
      if {$left >= $x2 || $right <= $x1 || $bottom >= $y2 || $top <= $y1} {
        continue
      }
      if {$left > $x1} {
        set x2 $left
      } else {
        set x1 $right
      }
    }
  }
  if {$x2 <= $x1} {
    error "crossings: no room left in [join $box { }] beside the other regions"
  }
  return [list $x1 $y1 $x2 $y2]
}

proc crossing_group {name box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  return [odb::dbGroup_create $region $name]
}

proc middle {box} {
  lassign $box x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# One buffer after the driver of each net, in a region of its own; returns the buffers.
proc drive_crossings {name nets driver box keep} {
  set block [ord::get_db_block]
  set box [clear_of_regions $box]
  set group [crossing_group $name $box]
  set buffers {}
  foreach net $nets {
    set buffer [insert_buffer -net $net -buffer_cell $driver -location [middle $box] \
      -buffer_name crossing -net_name crossing]
    $group addInst [$block findInst [get_full_name $buffer]]
    if {$keep} {
      set_dont_touch $buffer
    }
    lappend buffers $buffer
  }
  return $buffers
}

# RX DRIVERS IN THE STRIP
# The placer pulled the rx drivers towards the landing buffers at the slice's end of the
# column and past it, under the next slice, so that their inputs ran along the strip and
# overflowed it. Each driver is put on a legal site right above its port instead, the
# drivers taking the strip's rows in turn by the order of their ports, and stays there.
proc strip_rows {x1 x2 y1 y2} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
      lappend rows [list [$box yMin] $row]
    }
  }
  return [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
}

# Sites already taken in each row, by taps and other fixed cells.
proc fixed_spans {rows x1 x2} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box xMax] > $x1 && [$box xMin] < $x2} {
      lappend taken $box
    }
  }
  set spans {}
  foreach row $rows {
    set row_box [$row getBBox]
    set row_spans {}
    foreach box $taken {
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend row_spans [list [$box xMin] [$box xMax]]
      }
    }
    lappend spans $row_spans
  }
  return $spans
}

# Free site nearest to x in the given direction (1 right, -1 left), clear of the taken spans.
proc snap_site {x origin site direction} {
  set sites [expr {double($x - $origin) / $site}]
  set sites [expr {$direction > 0 ? ceil($sites) : floor($sites)}]
  return [expr {$origin + $site * int($sites)}]
}

proc free_site {x width spans origin site direction} {
  set x [snap_site $x $origin $site $direction]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [snap_site [expr {$direction > 0 ? $high : $low - $width}] $origin $site $direction]
        set moved 1
      }
    }
  }
  return $x
}

proc place_over_ports {drivers box} {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set rows [strip_rows $x1 $x2 $y1 $y2]
  if {![llength $rows]} {
    error "crossings: no full row between [join $box { }]"
  }
  set spans [fixed_spans $rows $x1 $x2]

  # Each row takes every n-th driver by port order, pushed right past its neighbours and
  # the taps, then back left where the row's end is passed.
  set count [llength $rows]
  set sorted [lsort -integer -index 1 $drivers]
  for {set slot 0} {$slot < $count} {incr slot} {
    set row [lindex $rows $slot]
    set row_spans [lindex $spans $slot]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set items {}
    set cursor $x1
    for {set index $slot} {$index < [llength $sorted]} {incr index $count} {
      lassign [lindex $sorted $index] inst port_x
      set width [[$inst getMaster] getWidth]
      set x [free_site [expr {max($port_x - $width / 2, $cursor)}] $width $row_spans $origin $site 1]
      lappend items [list $inst $x $width]
      set cursor [expr {$x + $width}]
    }
    set limit $x2
    for {set index [expr {[llength $items] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $items $index] inst x width
      if {$x + $width > $limit} {
        set x [free_site [expr {$limit - $width}] $width $row_spans $origin $site -1]
        lset items $index 1 $x
      }
      set limit $x
    }
    if {[llength $items] && [lindex $items 0 1] < $x1} {
      error "crossings: row [$row getName] has no room for its [llength $items] drivers"
    }
    foreach item $items {
      lassign $item inst x width
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
    }
  }
}

proc buffer_output_net {buffer} {
  return [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}

# One buffer before the slice pin of each net, in a region of its own.
proc receive_crossings {name nets receiver box} {
  set block [ord::get_db_block]
  set box [clear_of_regions $box]
  set group [crossing_group $name $box]
  foreach net $nets {
    set pin [get_pins -of_objects $net -filter "direction == input"]
    set buffer [insert_buffer -load_pins $pin -buffer_cell $receiver -location [middle $box] \
      -buffer_name crossing -net_name crossing]
    $group addInst [$block findInst [get_full_name $buffer]]
    set_dont_touch $buffer
  }
}

# One repeater after the driver of each net, in the given region; returns the nets that
# the repeaters drive. The repeater takes the wire's name on its output side and a new net
# from the driver, so that new net is held here. Left free, repair buffered the driver's
# half of every rx crossing anew, and the legalizer moved those buffers along the south port
# strip, which then overflowed at global route (run 77).
proc repeat_crossings {group nets repeater box} {
  set block [ord::get_db_block]
  set driven {}
  foreach net $nets {
    set buffer [insert_buffer -net $net -buffer_cell $repeater -location [middle $box] \
      -buffer_name repeater -net_name repeater]
    $group addInst [$block findInst [get_full_name $buffer]]
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    lappend driven [buffer_output_net $buffer]
  }
  return $driven
}

# The rows beside the context SRAMs of a lane's column, which is narrower there than at
# the pool SRAMs.
proc column_band {lane} {
  global halo
  set block [ord::get_db_block]
  set pool [[$block findInst u_pool_lo$lane.u_macro] getBBox]
  set context [[$block findInst u_ctx_main$lane.u_macro] getBBox]
  set run [[$block findInst u_ctx_run$lane.u_macro] getBBox]
  lassign [lmap value [list [$pool xMin] [$pool xMax] [$context xMin] [$context xMax]] {ord::dbu_to_microns $value}] \
    pool_x1 pool_x2 context_x1 context_x2
  if {$context_x1 - $pool_x1 > $pool_x2 - $context_x2} {
    set band [list $pool_x1 [expr {$context_x1 - $halo}]]
  } else {
    set band [list [expr {$context_x2 + $halo}] $pool_x2]
  }
  return [list {*}$band [expr {[ord::dbu_to_microns [$context yMin]] + $halo}] \
    [expr {[ord::dbu_to_microns [$run yMax]] - $halo}]]
}

set block [ord::get_db_block]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set long_nets {}
set north_outputs {}
for {set lane 0} {$lane < 4} {incr lane} {
  set north [expr {$lane + 4}]
  set south_box [[$block findInst u_slice$lane] getBBox]
  set north_box [[$block findInst u_slice$north] getBBox]

  lassign [x_range [list u_slice$lane]] x1 x2
  set y1 [expr {[ord::dbu_to_microns [$south_box yMax]] + $halo}]
  set pl_nets [get_nets -of_objects [get_pins "u_slice$lane/pl_valid u_slice$lane/pl_addr*
                                               u_slice$lane/pl_data* u_slice$lane/pl_be*"]]
  set pl_long {}
  foreach buffer [drive_crossings pl_crossing$lane $pl_nets $pl_driver \
      [list $x1 $y1 $x2 [expr {$y1 + 4.0}]] 0] {
    lappend pl_long [buffer_output_net $buffer]
  }
  lappend long_nets {*}$pl_long

  # RELAY PORTS
  # Every port of the relay has a buffer of its own right at its pin, in the relay's
  # region. The ready back to the slice starts the crossing from there.
  set relay_group [$block findGroup pl_relay$lane]
  set strip_y [expr {([ord::dbu_to_microns [$north_box yMax]] + $core_top) / 2}]
  set port_buffers {}
  foreach port [get_ports "pl${lane}_valid pl${lane}_addr* pl${lane}_data* pl${lane}_be* pl${lane}_ready"] {
    set port_box [[$block findBTerm [get_name $port]] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $pl_port_buffer \
      -location [list [ord::dbu_to_microns $port_x] $strip_y] -buffer_name port -net_name port]
    set inst [$block findInst [get_full_name $buffer]]
    $relay_group addInst $inst
    lappend port_buffers [list $inst $port_x]
  }

  # The port buffers stand right under their ports in the strip's top rows, filled to 60%,
  # so that no pl wire runs along the die's edge.
  lassign [x_range [list u_slice$lane u_pool_lo$lane.u_macro]] tile_x1 tile_x2
  set buffer_width [ord::dbu_to_microns [[[lindex $port_buffers 0 0] getMaster] getWidth]]
  set buffer_rows [expr {int(ceil([llength $port_buffers] * $buffer_width / (0.6 * ($tile_x2 - $tile_x1))))}]
  place_over_ports $port_buffers \
    [list $tile_x1 [expr {$core_top - $buffer_rows * $row_height - 0.001}] $tile_x2 $core_top]

  # NORTH SLICE PORTS
  # A north slice's pl outputs face their ports across the strip. Each gets a buffer of
  # its own in the rows under the relay's port buffers, right under its port, in the
  # relay's region. Hold repair once put one or two cells on each of these wires, some
  # 1,800 cells whose wires ran along the die's edge, so no step buffers them.
  set north_buffers {}
  foreach port [get_ports "pl${north}_valid pl${north}_addr* pl${north}_data* pl${north}_be*"] {
    set port_box [[$block findBTerm [get_name $port]] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $north_port_buffer \
      -location [list [ord::dbu_to_microns $port_x] $strip_y] -buffer_name port -net_name port]
    set inst [$block findInst [get_full_name $buffer]]
    $relay_group addInst $inst
    lappend north_buffers [list $inst $port_x]
    lappend north_outputs [get_nets -of_objects $port] \
      [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
  }
  set north_width [ord::dbu_to_microns [[[lindex $north_buffers 0 0] getMaster] getWidth]]
  set north_rows [expr {int(ceil([llength $north_buffers] * $north_width / (0.6 * ($x2 - $x1))))}]
  set rows_top [expr {$core_top - $buffer_rows * $row_height + 0.001}]
  place_over_ports $north_buffers \
    [list $x1 [expr {$rows_top - $north_rows * $row_height - 0.002}] $x2 $rows_top]

  # PL LANDING
  # Each pl crossing ends on a buffer of its own in the strip's bottom rows, right above the
  # slice pin it comes from, so that the wire over the north slice runs straight and ends on
  # one pin. Left to reach the two entry registers of its bit wherever they stood in the
  # relay, it came to up to 480 ps of slew.
  set landing {}
  foreach net $pl_long {
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set slice_pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]] \
      -filter "direction == output"]
    lassign [[lindex [sta::sta_to_db_pin $slice_pin] 0] getAvgXY] found pin_x
    set buffer [insert_buffer -load_pins [get_pins -of_objects $net -filter "direction == input"] \
      -buffer_cell $pl_port_buffer -location [list [ord::dbu_to_microns $pin_x] $strip_y] \
      -buffer_name landing -net_name landing]
    set inst [$block findInst [get_full_name $buffer]]
    $relay_group addInst $inst
    lappend landing [list $inst $pin_x]
  }
  set landing_rows [expr {int(ceil([llength $landing] * $buffer_width / (0.6 * ($x2 - $x1))))}]
  set strip_bottom [ord::dbu_to_microns [[lindex [[$relay_group getRegion] getBoundaries] 0] yMin]]
  place_over_ports $landing [list $x1 $strip_bottom $x2 [expr {$strip_bottom + ($landing_rows + 1) * $row_height}]]
  set buffer [insert_buffer -load_pins [get_pins u_slice$lane/pl_ready] -buffer_cell $pl_driver \
    -location [list [expr {($x1 + $x2) / 2}] $strip_y] -buffer_name crossing -net_name crossing]
  $relay_group addInst [$block findInst [get_full_name $buffer]]
  lappend long_nets [buffer_output_net $buffer]

  lassign [x_range [list u_pool_lo$lane.u_macro u_ctx_main$lane.u_macro]] x1 x2
  set strip_top [expr {[ord::dbu_to_microns [$south_box yMin]] - $halo}]
  set spine_top [expr {[ord::dbu_to_microns [$north_box yMin]] - $halo}]

  # The repeaters stand halfway up the crossing, in the rows beside the context SRAMs.
  lassign [column_band $lane] band_x1 band_x2 band_y1 band_y2
  set repeat_y [expr {min(max(($core_bottom + $spine_top) / 2, $band_y1 + 20.0), $band_y2 - 20.0)}]
  set repeat_box [clear_of_regions [list $band_x1 [expr {$repeat_y - 20.0}] $band_x2 [expr {$repeat_y + 20.0}]]]
  set repeat_group [crossing_group rx_repeat$north $repeat_box]

  set rx_long {}
  set rx_drivers {}
  set placed {}
  foreach port [get_ports "rx${north}_valid rx${north}_data* rx${north}_first rx${north}_last
                           rx${north}_bytes* rx${north}_conn* rx${north}_seq*"] {
    set port_box [[$block findBTerm [get_name $port]] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $rx_driver \
      -location [list [ord::dbu_to_microns $port_x] $core_bottom] -buffer_name crossing -net_name crossing]
    lappend rx_drivers $buffer
    lappend placed [list [$block findInst [get_full_name $buffer]] $port_x]
    lappend rx_long [buffer_output_net $buffer]
  }
  receive_crossings rx_landing$north $rx_long $rx_driver [list $x1 [expr {$spine_top - 4.0}] $x2 $spine_top]
  lappend long_nets {*}$rx_long
  lappend long_nets {*}[repeat_crossings $repeat_group $rx_long $rx_driver $repeat_box]
  set_dont_touch $rx_drivers

  # The ready and refusal wires of the north slice run back over the south row to their
  # ports under the column. Repair had put their buffers in the south port strip, beside
  # the column, and the wires ran along the strip to them. Their drivers stand in the spine
  # right above the column, below the landing buffers, so that the wires run straight down
  # over the column, through their repeaters, to a buffer at each port, which stands in the
  # strip beside the rx drivers and keeps its size as they do.
  set return_nets {}
  foreach port [get_ports "rx${north}_ready rx${north}_refuse_*"] {
    lappend return_nets [get_nets -of_objects $port]
  }
  set return_long {}
  foreach buffer [drive_crossings rx_return$north $return_nets $pl_driver \
      [list $x1 [expr {$spine_top - 8.0}] $x2 [expr {$spine_top - 4.0}]] 0] {
    lappend return_long [buffer_output_net $buffer]
  }
  lappend long_nets {*}$return_long
  foreach net [repeat_crossings $repeat_group $return_long $pl_driver $repeat_box] {
    set port [get_ports -of_objects $net]
    set port_box [[$block findBTerm [get_name $port]] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set buffer [insert_buffer -net $net -buffer_cell $pl_port_buffer \
      -location [list [ord::dbu_to_microns $port_x] $core_bottom] -buffer_name port -net_name port]
    set_dont_touch $buffer
    lappend placed [list [$block findInst [get_full_name $buffer]] $port_x]
    lappend long_nets $net [buffer_output_net $buffer]
  }
  place_over_ports $placed [list $x1 $core_bottom $x2 $strip_top]
}
set_dont_touch $long_nets
set_dont_touch $north_outputs
puts "top: [llength $long_nets] crossing wires and [llength $north_outputs] north pl wires held as they are"
