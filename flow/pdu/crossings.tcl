# ROW CROSSINGS
# The pl ports of the south row and the rx ports of the north row reach their slices over
# the other row, about 221 um of SRAM column and slice where no cell can stand. Repair
# spaces its buffers about 50 um apart and then finds room for them only at the two ends,
# so these wires doubled back on themselves and filled the south port strip. Each of them
# gets one strong driver at the start of the crossing instead, held in a region beside
# its slice pin or port, and no step buffers the wire behind it. The pl drivers stand in
# the spine north of their slice and may be resized. The rx drivers fill the south port
# strip under their SRAM column, which the floorplan sized for them, so they keep their
# size. The slice's rx pins take 10 fF each, and the 275 um crossing behind a BUFx8 came
# to 600 ps of slew with them, so each rx wire lands on a second BUFx8 in the spine
# above its column. The rx paths still meet their clock through both buffers.
set pl_driver BUFx12f_ASAP7_75t_R
set rx_driver BUFx8_ASAP7_75t_R
set halo 2.0 ;# macro halo of the floorplan
set spill 12.0 ;# rx drivers may stand this far beside their SRAM column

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
set long_nets {}
for {set lane 0} {$lane < 4} {incr lane} {
  set north [expr {$lane + 4}]
  set south_box [[$block findInst u_slice$lane] getBBox]
  set north_box [[$block findInst u_slice$north] getBBox]

  lassign [x_range [list u_slice$lane]] x1 x2
  set y1 [expr {[ord::dbu_to_microns [$south_box yMax]] + $halo}]
  set pl_nets {}
  foreach port [get_ports "pl${lane}_valid pl${lane}_addr* pl${lane}_data* pl${lane}_be*"] {
    lappend pl_nets [get_nets -of_objects $port]
  }
  foreach buffer [drive_crossings pl_crossing$lane $pl_nets $pl_driver \
      [list $x1 $y1 $x2 [expr {$y1 + 4.0}]] 0] {
    lappend long_nets [buffer_output_net $buffer]
  }

  lassign [x_range [list u_ctx_main$lane.u_macro]] x1 x2
  set y2 [expr {[ord::dbu_to_microns [$south_box yMin]] - $halo}]
  set rx_nets {}
  foreach port [get_ports "rx${north}_valid rx${north}_data* rx${north}_first rx${north}_last
                           rx${north}_bytes* rx${north}_conn* rx${north}_seq*"] {
    lappend rx_nets [get_nets -of_objects $port]
  }
  set rx_long {}
  foreach buffer [drive_crossings rx_crossing$north $rx_nets $rx_driver \
      [list [expr {$x1 - $spill}] $core_bottom [expr {$x2 + $spill}] $y2] 1] {
    lappend rx_long [buffer_output_net $buffer]
  }
  set y2 [expr {[ord::dbu_to_microns [$north_box yMin]] - $halo}]
  receive_crossings rx_landing$north $rx_long $rx_driver [list $x1 [expr {$y2 - 4.0}] $x2 $y2]
  lappend long_nets {*}$rx_long
}
set_dont_touch $long_nets
puts "top: [llength $long_nets] row crossings each given one driver"
