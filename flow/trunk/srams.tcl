# SRAM CLOCKS
# A slice's SRAM clock pins face the slice across the 2 um gap beside the column, where no
# cell can stand, and the tree builder reached them only through buffers far off (up to
# 1,260 um of wire for four pins). Each slice's SRAMs are clocked instead through two
# chains of strong buffers from the gate, one to the column's end in the spine and one
# along a port strip to its other end, with a buffer for each SRAM pin at the nearer end.
# Every stage stands on rows, so that the SRAMs keep their lead at the fast corner too. The
# lead is set later, when the regions are balanced. The tag table keeps a small tree from
# its tap.
proc column_ends {lane} {
  set boxes {}
  foreach wrapper {u_pool_lo u_pool_hi u_ctx_main u_ctx_run} {
    set found [find_insts "$wrapper$lane?u_macro" *]
    if {[llength $found] != 1} {
      error "trunk: [llength $found] macros found for $wrapper$lane"
    }
    lappend boxes [[lindex $found 0] getBBox]
  }
  set low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set slice [[[ord::get_db_block] findInst u_slice$lane] getBBox]
  if {[$slice xMin] > $high} {
    set x [expr {($high + [$slice xMin]) / 2}]
  } else {
    set x [expr {([$slice xMax] + $low) / 2}]
  }

  # The spine end of the north row's column lies below the rx landing and return buffers
  # of its lane. The other ends lie in the middle of the port strips.
  set core [[ord::get_db_block] getCoreArea]
  if {$lane < 4} {
    set spine_y [expr {$top + [ord::microns_to_dbu 4.0]}]
    set strip_y [expr {([$core yMin] + $bottom) / 2}]
  } else {
    set spine_y [expr {$bottom - [ord::microns_to_dbu 12.0]}]
    set strip_y [expr {([$core yMax] + $top) / 2}]
  }
  return [list $x $spine_y $x $strip_y]
}

# Points along a way, from its end back to its start, at most chain_step apart.
proc way_points {way} {
  global chain_step
  set step [ord::microns_to_dbu $chain_step]
  set points [list [lindex $way end]]
  set carried 0
  for {set index [expr {[llength $way] - 1}]} {$index > 0} {incr index -1} {
    lassign [lindex $way $index] x1 y1
    lassign [lindex $way [expr {$index - 1}]] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set along [expr {$step - $carried}]
    while {$along < $length} {
      lappend points [list [expr {$x1 + ($x2 - $x1) * $along / $length}] [expr {$y1 + ($y2 - $y1) * $along / $length}]]
      set along [expr {$along + $step}]
    }
    set carried [expr {$length - ($along - $step)}]
  }
  lappend points [lindex $way 0]
  return [lmap point $points {dbu_location {*}$point}]
}

# Buffers in front of the given pins, one each, at one place.
proc pin_buffers {iterms location} {
  global tap_buffer
  set buffers {}
  foreach iterm $iterms {
    lappend buffers [insert_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] \
      -buffer_cell $tap_buffer -location $location -buffer_name trunk_sram -net_name trunk_sram]
  }
  return $buffers
}

# Chain of strong buffers from the gate along a way to the given buffers; returns the
# chain's first buffer, at the gate.
proc chain_to {way buffers} {
  global tap_buffer
  set loads [lmap buffer $buffers {sta::db_to_sta_pin [$buffer findITerm A]}]
  foreach point [way_points $way] {
    set buffer [insert_buffer -load_pins $loads -buffer_cell $tap_buffer -location $point \
      -buffer_name trunk_sram -net_name trunk_sram]
    set loads [list [sta::db_to_sta_pin [$buffer findITerm A]]]
  }
  return $buffer
}

# Returns the two chains' first buffers and the buffer of each SRAM pin. The strip chain
# runs along the south strip for the south row, and up the centre column and along the
# north strip for the north row.
proc sram_chains {gate iterms lane} {
  lassign [column_ends $lane] spine_x spine_y strip_x strip_y
  set ordered [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_center $iterm] 1]}]]
  if {$lane >= 4} {
    set ordered [lreverse $ordered]
  }
  set far [lmap item [lrange $ordered 0 1] {lindex $item 0}]
  set near [lmap item [lrange $ordered 2 end] {lindex $item 0}]
  lassign [inst_center $gate] gate_x gate_y

  set far_drivers [pin_buffers $far [dbu_location $strip_x $strip_y]]
  set strip_way [list [list $gate_x $gate_y] [list $gate_x $strip_y] [list $strip_x $strip_y]]
  set near_drivers [pin_buffers $near [dbu_location $spine_x $spine_y]]
  set spine_way [list [list $gate_x $gate_y] [list $gate_x $spine_y] [list $spine_x $spine_y]]
  set taps [list [chain_to $strip_way $far_drivers] [chain_to $spine_way $near_drivers]]
  return [list $taps [concat $far_drivers $near_drivers]]
}

set sram_taps {}
set sram_drivers {}
set tree_taps {}
dict for {region pins} $sram_pins {
  set gate [regional_gate $region]
  foreach iterm $pins {
    $iterm connect [output_net $gate]
  }
  if {[regexp {^slice(\d+)$} $region -> lane]} {
    lassign [sram_chains $gate $pins $lane] taps drivers
    dict set sram_taps $region $taps
    dict set sram_drivers $region $drivers
  } else {
    set tap [insert_buffer -load_pins [lmap iterm $pins {sta::db_to_sta_pin $iterm}] \
      -buffer_cell $tap_buffer -location [dbu_location {*}[inst_center $gate]] \
      -buffer_name trunk_sram -net_name trunk_sram]
    dict set sram_taps $region [list $tap]
    lappend tree_taps $tap
  }
}
settle
if {[llength $tree_taps]} {
  clock_tree_synthesis -clk_nets [lmap tap $tree_taps {[output_net $tap] getName}] \
    -buf_list $tree_buffers -root_buf $tree_root -max_slew $tree_max_slew {*}$tree_options
}
