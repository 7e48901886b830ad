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
# sized for them, so they keep their size. The slice's rx pins take 10 fF each, and the
# 275 um crossing behind a BUFx8 came to 600 ps of slew with them, so each rx wire lands
# on a second BUFx8 in the spine above its column. The rx paths still meet their clock
# through both buffers.
set pl_driver BUFx12f_ASAP7_75t_R
set pl_port_buffer BUFx4f_ASAP7_75t_R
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
  set group [crossing_group $name $box]
  foreach net $nets {
    set pin [get_pins -of_objects $net -filter "direction == input"]
    set buffer [insert_buffer -load_pins $pin -buffer_cell $receiver -location [middle $box] \
      -buffer_name crossing -net_name crossing]
    $group addInst [$block findInst [get_full_name $buffer]]
    set_dont_touch $buffer
  }
}

set block [ord::get_db_block]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set long_nets {}
for {set lane 0} {$lane < 4} {incr lane} {
  set north [expr {$lane + 4}]
  set south_box [[$block findInst u_slice$lane] getBBox]
  set north_box [[$block findInst u_slice$north] getBBox]

  lassign [x_range [list u_slice$lane]] x1 x2
  set y1 [expr {[ord::dbu_to_microns [$south_box yMax]] + $halo}]
  set pl_nets [get_nets -of_objects [get_pins "u_slice$lane/pl_valid u_slice$lane/pl_addr*
                                               u_slice$lane/pl_data* u_slice$lane/pl_be*"]]
  foreach buffer [drive_crossings pl_crossing$lane $pl_nets $pl_driver \
      [list $x1 $y1 $x2 [expr {$y1 + 4.0}]] 0] {
    lappend long_nets [buffer_output_net $buffer]
  }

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
  set buffer [insert_buffer -load_pins [get_pins u_slice$lane/pl_ready] -buffer_cell $pl_driver \
    -location [list [expr {($x1 + $x2) / 2}] $strip_y] -buffer_name crossing -net_name crossing]
  $relay_group addInst [$block findInst [get_full_name $buffer]]
  lappend long_nets [buffer_output_net $buffer]

  lassign [x_range [list u_pool_lo$lane.u_macro u_ctx_main$lane.u_macro]] x1 x2
  set y2 [expr {[ord::dbu_to_microns [$south_box yMin]] - $halo}]
  set rx_long {}
  set placed {}
  foreach port [get_ports "rx${north}_valid rx${north}_data* rx${north}_first rx${north}_last
                           rx${north}_bytes* rx${north}_conn* rx${north}_seq*"] {
    set port_box [[$block findBTerm [get_name $port]] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $rx_driver \
      -location [list [ord::dbu_to_microns $port_x] $core_bottom] -buffer_name crossing -net_name crossing]
    set_dont_touch $buffer
    lappend placed [list [$block findInst [get_full_name $buffer]] $port_x]
    lappend rx_long [buffer_output_net $buffer]
  }
  place_over_ports $placed [list $x1 $core_bottom $x2 $y2]
  set y2 [expr {[ord::dbu_to_microns [$north_box yMin]] - $halo}]
  receive_crossings rx_landing$north $rx_long $rx_driver [list $x1 [expr {$y2 - 4.0}] $x2 $y2]
  lappend long_nets {*}$rx_long

  # The ready and refusal wires of the north slice run back over the south row to their
  # ports under the column. Repair had put their buffers in the south port strip, beside
  # the column, and the wires ran along the strip to them. Their drivers stand in the spine
  # right above the column, below the landing buffers, so that the wires run straight down
  # over the column.
  set return_nets {}
  foreach port [get_ports "rx${north}_ready rx${north}_refuse_*"] {
    lappend return_nets [get_nets -of_objects $port]
  }
  foreach buffer [drive_crossings rx_return$north $return_nets $pl_driver \
      [list $x1 [expr {$y2 - 8.0}] $x2 [expr {$y2 - 4.0}]] 0] {
    lappend long_nets [buffer_output_net $buffer]
  }
}
set_dont_touch $long_nets
puts "top: [llength $long_nets] row crossings each given one driver"

# NORTH ROW PL OUTPUTS
# A north slice's pl pins face their ports across the north strip, and each wire runs
# straight up a few um. These outputs met hold by 34 ps at the fast corner before repair,
# which still put one or two hold cells on each: some 1,800 cells in the strip, whose
# wires ran along the die's edge, overflowed there and cost the outputs their setup. No
# step buffers them.
set north_outputs {}
for {set lane 4} {$lane < 8} {incr lane} {
  foreach port [get_ports "pl${lane}_valid pl${lane}_addr* pl${lane}_data* pl${lane}_be*"] {
    lappend north_outputs [get_nets -of_objects $port]
  }
}
set_dont_touch $north_outputs
