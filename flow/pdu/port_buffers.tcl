# PORT BUFFERS
# Every port that switches meets a single buffer or inverter, put at its pin, and no step
# buffers the wire between them. The crossings already gave one to most lane ports. This
# runs once the chains are stitched, which connects the top's own scan ports. The clock
# ports lead straight into the root muxes, and an unread input has nothing to drive.
set port_buffer BUFx4f_ASAP7_75t_R
set clock_ports {core_clk scan_clk rx_clk*}
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_nets {}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength [$net getITerms]]} {
    continue
  }
  set name [$bterm getName]
  set clock 0
  foreach pattern $clock_ports {
    if {[string match $pattern $name]} {
      set clock 1
    }
  }
  if {$clock} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(BUF|HB|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend port_nets [get_nets [$net getName]]
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

  # An output's buffer drives the port alone. A scan chain's last flop also feeds logic
  # inside, which must not wait for a buffer at the die's edge.
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -load_pins [get_ports $name] -buffer_cell $port_buffer -location $location \
      -buffer_name port -net_name port
  } else {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -location $location \
      -buffer_name port -net_name port
  }
  lappend port_nets [get_nets [[$bterm getNet] getName]]
  incr added
}
set_dont_touch $port_nets
puts "top: $added ports given a buffer, [llength $port_nets] port wires held as they are"

# TEST PIN TREES
# The constraints hold scan_en and test_mode constant in both modes, so the timer gives their
# nets no slew and repair leaves every load on one wire. Sign-off still holds them to the slew
# limit, and the routed top read up to 0.85 ns on scan_en, which reaches every flop, and 0.94 ns
# on test_mode, which runs to all eight slices. Each gets a tree of buffers here: its loads
# are halved along the longer side of their box until a group fits one buffer, each group's
# buffer stands at the group's centre, and repeaters carry the wire from the port buffer to
# the root. The trees' wires are held as they are.
set test_tree_ports {scan_en test_mode}
set test_tree_cell BUFx8_ASAP7_75t_R
set leaf_loads 24
set leaf_span 50.0 ;# um, half perimeter of a group's box
set repeater_step 120.0 ;# um

# Buffers that the placer's own repairs put behind a port; the tree replaces them.
proc buffers_below {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      lappend found [get_full_name $cell]
      lappend found {*}[buffers_below [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
  return $found
}

proc tree_items {net} {
  set items {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[lindex [sta::sta_to_db_pin $pin] 0] getAvgXY] found x y
    lappend items [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $items
}

proc items_box {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc items_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# The centre of a group can lie over a slice or an SRAM, where no cell stands. Such a
# buffer goes to the nearest point outside every macro, 3 um clear of its edge.
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}

proc inside_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return {}
}

proc clear_of_macros {x y} {
  set box [inside_macro $x $y]
  if {![llength $box]} {
    return [list $x $y]
  }
  lassign $box x1 y1 x2 y2
  set best {}
  foreach point [list [list [expr {$x1 - 3.0}] $y] [list [expr {$x2 + 3.0}] $y] \
                      [list $x [expr {$y1 - 3.0}]] [list $x [expr {$y2 + 3.0}]]] {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength [inside_macro $px $py]] && (![llength $best] || $distance < [lindex $best 0])} {
      set best [list $distance $px $py]
    }
  }
  if {![llength $best]} {
    return [list $x $y]
  }
  return [lrange $best 1 2]
}

proc tree_buffer {loads x y} {
  global test_tree_cell test_tree_nets
  lassign [clear_of_macros $x $y] x y
  set buffer [insert_buffer -buffer_cell $test_tree_cell -load_pins $loads -location [list $x $y] \
    -buffer_name test_tree -net_name test_tree]
  lappend test_tree_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  return [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
}

# Returns the item that drives all the given items: the input of a new buffer.
proc grow_tree {items} {
  global leaf_loads leaf_span
  lassign [items_box $items] x1 y1 x2 y2
  if {[llength $items] > $leaf_loads || ($x2 - $x1) + ($y2 - $y1) > $leaf_span} {
    set index [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    set items [list [grow_tree [lrange $sorted 0 $half-1]] [grow_tree [lrange $sorted $half end]]]
  }
  lassign [items_centre $items] x y
  return [tree_buffer [lmap item $items {lindex $item 0}] $x $y]
}

set block [ord::get_db_block]
set test_tree_nets {}
foreach port $test_tree_ports {
  # The port's own buffer drives the tree.
  set port_net [[$block findBTerm $port] getNet]
  set cells [lmap iterm [$port_net getITerms] {$iterm getInst}]
  if {[llength $cells] != 1} {
    error "test trees: $port meets [llength $cells] cells, not its port buffer alone"
  }
  set port_buffer [lindex $cells 0]
  set output [get_pins -of_objects [get_cells [$port_buffer getName]] -filter "direction == output"]
  set placed_buffers [buffers_below [get_nets -of_objects $output]]
  if {[llength $placed_buffers]} {
    remove_buffers {*}$placed_buffers
  }
  set items [tree_items [get_nets -of_objects $output]]
  if {[llength $items] < 2} {
    continue
  }
  set loads [llength $items]
  set first [llength $test_tree_nets]
  lassign [grow_tree $items] root x y

  # REPEATERS TO THE ROOT
  set start_x [ord::dbu_to_microns [[$port_buffer getBBox] xMin]]
  set start_y [ord::dbu_to_microns [[$port_buffer getBBox] yMin]]
  set length [expr {abs($x - $start_x) + abs($y - $start_y)}]
  set steps [expr {int(ceil($length / $repeater_step)) - 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / ($steps + 1)}]
    set root [lindex [tree_buffer $root [expr {$x + $share * ($start_x - $x)}] [expr {$y + $share * ($start_y - $y)}]] 0]
  }
  puts "test trees: $port drives $loads loads through [expr {[llength $test_tree_nets] - $first}] buffers,\
    in place of [llength $placed_buffers]"
}
set_dont_touch $test_tree_nets
