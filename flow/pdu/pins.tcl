# LANE PORTS
# rxN_ ports lie on the south edge under lane N and plN_ ports on the north edge above
# it, where lane N of the north row is lane N - 4 of the south row. A slice's ports on the
# edge next to its own row sit under the slice, where the pin placer lines them up with
# its pins. The rx ports of the slice in the far row sit under the SRAM column instead, so
# their wires run straight over the column (free above M4) and turn in the spine. Its pl
# ports come from its relay in the north strip and are spread over the tile below.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc x_span {insts} {
  set low {}
  set high {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend low [ord::dbu_to_microns [$box xMin]]
    lappend high [ord::dbu_to_microns [$box xMax]]
  }
  return "[tcl::mathfunc::min {*}$low]-[tcl::mathfunc::max {*}$high]"
}

set block [ord::get_db_block]
for {set column 0} {$column < 4} {incr column} {
  set south $column
  set north [expr {$column + 4}]
  set slice_span [x_span [list [$block findInst u_slice$column]]]
  set column_span [x_span [list [find_macro "^u_pool_lo$column\[./\]u_macro\$"] \
    [find_macro "^u_ctx_main$column\[./\]u_macro\$"]]]
  set_io_pin_constraint -region bottom:$slice_span \
    -pin_names [port_names "rx${south}_* rx_clk$south rx_rst_n$south"]
  set_io_pin_constraint -region bottom:$column_span \
    -pin_names [port_names "rx${north}_* rx_clk$north rx_rst_n$north"]
  set_io_pin_constraint -region top:$slice_span -pin_names [port_names "pl${north}_*"]
  set_io_pin_constraint -region top:$column_span -pin_names [port_names "pl${south}_*"]
}

# EAST PORTS
# Host and event ports enter the spine from the east edge.
set spine_low [expr {$south_y + $tile_height}]
set spine_high [expr {$spine_low + $spine_height}]
set_io_pin_constraint -region right:$spine_low-$spine_high \
  -pin_names [port_names {ev_* s_axi_* cfg_phase cfg_rst_n}]

# CLOCK AND TEST PORTS
# core_clk sits in the middle of the south edge, right under the clock root, and the
# reset, scan and test ports either side of it.
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.2} \
  -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {$centre_x + $macro_halo}]-[expr {$centre_x + $centre_width - $macro_halo}] \
  -pin_names [port_names {core_rst_n scan_* test_mode}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

# FAR-ROW PORTS
# The pin placer packs a north lane's rx ports one track apart at the slice's end of the
# SRAM column, and their drivers, which fill ten rows of the strip, then stood up to 15 um
# to the side and their inputs ran along the strip. The ports are spread evenly over the
# whole column instead, in the placer's order, so that each driver stands right above its
# port.
#
# A south lane's pl ports are driven by its relay, which fills the north strip over the
# whole tile. Packed over the column, some 350 of their wires ran west along the strip
# and the die's edge, more than its tracks hold, and the router left shorts among the
# north lane's pins there. They are spread over the whole tile instead, on the tracks that
# the north lane's pins leave free with one track to either side.
proc spread_ports {names span y {taken {}}} {
  set pitch 0.048
  set offset 0.012
  set block [ord::get_db_block]
  lassign [split $span -] x1 x2
  set ports {}
  foreach name $names {
    set box [[$block findBTerm $name] getBBox]
    lappend ports [list $name [expr {[$box xMin] + [$box xMax]}]]
  }
  set blocked {}
  foreach name $taken {
    set box [[$block findBTerm $name] getBBox]
    set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set track [expr {round(($centre - $offset) / $pitch)}]
    foreach near [list [expr {$track - 1}] $track [expr {$track + 1}]] {
      dict set blocked $near 1
    }
  }
  set first [expr {int(ceil(($x1 - $offset) / $pitch))}]
  set last [expr {int(floor(($x2 - $offset) / $pitch))}]
  set free {}
  for {set track $first} {$track < $last} {incr track} {
    if {![dict exists $blocked $track]} {
      lappend free $track
    }
  }
  set count [llength $ports]
  if {$count > [llength $free]} {
    error "pins: $count ports and [llength $free] free tracks in $span"
  }
  set index 0
  foreach port [lsort -integer -index 1 $ports] {
    set track [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
    place_pin -pin_name [lindex $port 0] -layer M5 -location [list [expr {$offset + $pitch * $track}] $y] \
      -pin_size {0.024 0.084} -force_to_die_boundary
    incr index
  }
}

for {set column 0} {$column < 4} {incr column} {
  set north [expr {$column + 4}]
  set column_span [x_span [list [find_macro "^u_pool_lo$column\[./\]u_macro\$"] \
    [find_macro "^u_ctx_main$column\[./\]u_macro\$"]]]
  spread_ports [port_names "rx${north}_* rx_clk$north rx_rst_n$north"] $column_span 0
  set tile_span [x_span [list [$block findInst u_slice$column] [find_macro "^u_pool_lo$column\[./\]u_macro\$"]]]
  spread_ports [port_names "pl${column}_*"] $tile_span [ord::dbu_to_microns [$die yMax]] \
    [port_names "pl${north}_*"]
}
