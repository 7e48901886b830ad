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

# Returns the two chains' first buffers and the buffer of each SRAM pin. The strip chain
# runs along the south strip for the south row, and beside the tag table and along the
# north strip for the north row. The spine chain climbs beside the tag table too.
proc sram_chains {gate iterms lane} {
  global tap_buffer chain_step
  lassign [column_ends $lane] spine_x spine_y strip_x strip_y
  set ordered [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_center $iterm] 1]}]]
  if {$lane >= 4} {
    set ordered [lreverse $ordered]
  }
  set far [lmap item [lrange $ordered 0 1] {lindex $item 0}]
  set near [lmap item [lrange $ordered 2 end] {lindex $item 0}]
  lassign [inst_center $gate] gate_x gate_y
  set centre_x [centre_lane_x $lane]

  set far_drivers [pin_buffers $far [dbu_location $strip_x $strip_y] $tap_buffer trunk_sram]
  if {$lane < 4} {
    set strip_way [list [list $gate_x $gate_y] [list $gate_x $strip_y] [list $strip_x $strip_y]]
  } else {
    set strip_way [list [list $gate_x $gate_y] [list $centre_x $gate_y] [list $centre_x $strip_y] \
      [list $strip_x $strip_y]]
  }
  set near_drivers [pin_buffers $near [dbu_location $spine_x $spine_y] $tap_buffer trunk_sram]
  set spine_way [list [list $gate_x $gate_y] [list $centre_x $gate_y] [list $centre_x $spine_y] \
    [list $spine_x $spine_y]]
  set taps [list [chain_to $strip_way $far_drivers $chain_step $tap_buffer trunk_sram] \
    [chain_to $spine_way $near_drivers $chain_step $tap_buffer trunk_sram]]
  foreach tap $taps {
    space_nets [chain_nets $tap]
  }
  space_nets [lmap driver [concat $far_drivers $near_drivers] {output_net $driver}]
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
