# SRAM CLOCK PINS
# The tree builder would balance the SRAMs against the registers of their region, so
# their clock pins come off the branches here and go back at a planned lead once the
# trees stand.
set sram_pins {}
dict for {region head} [trunk_heads] {
  foreach iterm [tree_sinks $head] {
    if {[is_sram_pin $iterm]} {
      dict lappend sram_pins $region $iterm
      $iterm disconnect
    }
  }
}

# SLICE BRANCHES
# A slice's core_clk pin, alone on its branch once the SRAMs are off, is fed through a
# chain of strong buffers on the planned way, ending in a buffer beside the pin in the
# pair channel. The tree builder had run these branches through buffers put wherever its
# tree topology fell, up to 566 um of wire at 35 ps a stage.
set planned_chains {}
dict for {region head} [trunk_heads] {
  if {![regexp {^slice(\d+)$} $region -> lane]} {
    continue
  }
  set gate [regional_gate $region]
  set pin [[[ord::get_db_block] findInst u_slice$lane] findITerm core_clk]
  lassign [iterm_center $pin] pin_x pin_y
  set channel_x [pair_channel_x $lane]
  set last [pin_buffers [list $pin] [dbu_location $channel_x $pin_y] $tap_buffer trunk_slice]

  # A north-row branch climbs its pair channel past the slices' pins, where every other
  # wire of the two slices runs too and global routes come out long. A buffer halfway
  # up keeps the slew of that leg low.
  set end_y $pin_y
  if {$lane >= 4} {
    set end_y [expr {($pin_y + [spine_middle_y]) / 2}]
    set last [pin_buffers [list [$last findITerm A]] [dbu_location $channel_x $end_y] \
      $trunk_buffer trunk_slice]
  }
  set first [chain_to [lane_way $gate $lane $end_y] $last $branch_step $trunk_buffer trunk_slice]
  space_nets [chain_nets $first]
  dict set planned_chains $region $first
}

# OTHER SINKS OF A SLICE'S GATE
# The placement relays of the south row run on their slice's gated clock but stand in the
# north port strip, 550 to 750 um of wire from the gate. Their registers and leaf gates
# hang on a tap among them, fed by a chain that climbs beside the tag table and runs along
# the strip. The tap gets a tree of its own, and its branch is balanced against the
# slice's pin before the regions are. Left on the gate's net without a tree, they came to
# 5 ns of slew, and the regions' balance then clocked every register of the top some 5 ns
# late.
set side_taps {}
dict for {region first} $planned_chains {
  if {![regexp {^slice(\d+)$} $region -> lane]} {
    continue
  }
  set gate [regional_gate $region]
  set others {}
  foreach iterm [input_iterms [output_net $gate]] {
    if {[[$iterm getInst] getId] != [$first getId]} {
      lappend others $iterm
    }
  }
  if {![llength $others]} {
    continue
  }
  lassign [centroid $others] tap_x tap_y
  set tap [insert_buffer -load_pins [lmap iterm $others {sta::db_to_sta_pin $iterm}] \
    -buffer_cell $tap_buffer -location [dbu_location $tap_x $tap_y] -buffer_name trunk_side \
    -net_name trunk_side]
  lassign [inst_center $gate] gate_x gate_y
  set centre_x [centre_lane_x $lane]
  set way [list [list $gate_x $gate_y] [list $centre_x $gate_y] [list $centre_x $tap_y] \
    [list $tap_x $tap_y]]
  set chain [chain_nets [chain_to $way [list $tap] $branch_step $trunk_buffer trunk_side]]
  space_nets [lrange $chain 0 end-1]
  dict set side_taps $region $tap
}

# EAST PORT BRANCH
# The flops at the east port hang on a buffer among them, fed along the spine.
set east_tap [[ord::get_db_block] findInst trunk_east]
if {$east_tap ne "NULL"} {
  set loads [input_iterms [output_net $east_tap]]
  lassign [centroid $loads] east_x east_y
  set last [insert_buffer -load_pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}] \
    -buffer_cell $tap_buffer -location [dbu_location $east_x $east_y] -buffer_name trunk_east \
    -net_name trunk_east]
  lassign [inst_center $east_tap] tap_x tap_y
  set lane_x [centre_lane_x 2]
  set spine_y [spine_middle_y]
  set way [list [list $tap_x $tap_y] [list $lane_x $tap_y] [list $lane_x $spine_y] \
    [list $east_x $spine_y] [list $east_x $east_y]]
  set first [chain_to $way [list $last] $branch_step $trunk_buffer trunk_east]
  space_nets [chain_nets $first]
  dict set planned_chains east $first
}

# TREES
# Every other region gets a balanced tree below its head, and each rx lane one from its
# mux to the slice. The trunk above the heads stays as placed.
set tree_roots {}
dict for {region net} [trunk_heads] {
  if {![dict exists $planned_chains $region]} {
    lappend tree_roots [$net getName]
  }
}
foreach region [gate_regions] {
  if {[regexp {^slice(\d+)$} $region -> lane]} {
    lappend tree_roots [[output_net [port_mux rx_clk$lane]] getName]
  }
}

# The tree builder buffers only the nets that it is given. Left out, the tag unit's leaf
# gates drove their registers at 132 ps of slew, and built together with the regions,
# their registers came up to 78 ps after the rest of the region. The leaf gates get their
# trees first, so that the regions' trees are balanced against them.
# A relay strip's gates drive their registers directly and are balanced below. The root
# buffer that the builder gives each gate's tree stood up to 56 um from its gate where the
# strip was full, and a relay's register groups came 66 ps apart at the slow corner.
set strip_gates {}
dict for {region tap} $side_taps {
  foreach iterm [input_iterms [output_net $tap]] {
    if {[is_leaf_gate [$iterm getInst]]} {
      lappend strip_gates [[$iterm getInst] getId]
    }
  }
}
set leaf_roots {}
foreach inst [find_insts * ICG*] {
  if {[is_leaf_gate $inst] && [$inst getId] ni $strip_gates} {
    lappend leaf_roots [[output_net $inst] getName]
  }
}
if {[llength $leaf_roots]} {
  clock_tree_synthesis -clk_nets $leaf_roots -buf_list $tree_buffers -root_buf $tree_root \
    -max_slew $tree_max_slew {*}$tree_options
}
clock_tree_synthesis -clk_nets $tree_roots -buf_list $tree_buffers -root_buf $tree_root \
  -max_slew $tree_max_slew -distance_between_buffers $tree_buffer_distance {*}$tree_options

# RELAY STRIPS
# A relay's registers fill a strip some 120 um long and 6 um tall, most of them behind
# some 45 leaf gates. The tree builder ran the strip's levels back and forth along it (one
# leaf net 95 um long, 70 ps at the fast corner), and after routing a relay's registers
# came up to 80 ps apart. Each strip gets a binary tree along its length instead: leaf
# buffers over the gates in order of x, each pair joined midway up to the tap. The few
# registers without a gate hang on buffers of their own beside the leaf gates, delayed
# to the gated registers' mean.
proc strip_level {iterms cell} {
  lassign [centroid $iterms] x y
  return [insert_buffer -load_pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}] \
    -buffer_cell $cell -location [dbu_location $x $y] -buffer_name trunk_strip \
    -net_name trunk_strip]
}

proc late_mean {iterms} {
  return [mean [lmap iterm $iterms {late_arrival $iterm}]]
}

proc gate_mean {gate} {
  return [late_mean [register_sinks [output_net $gate]]]
}

proc strip_tree {tap} {
  global strip_leaves strip_buffer strip_leaf_buffer
  set gated {}
  set direct {}
  foreach iterm [input_iterms [output_net $tap]] {
    if {[is_leaf_gate [$iterm getInst]]} {
      lappend gated [list [lindex [iterm_center $iterm] 0] $iterm]
    } else {
      lappend direct [list [lindex [iterm_center $iterm] 0] $iterm]
    }
  }
  set gated [lmap pair [lsort -integer -index 0 $gated] {lindex $pair 1}]
  set count [llength $gated]

  # STRIP GATES
  # Each gate stands amid its registers, sized to drive them without a buffer.
  global strip_gate
  set gate_master [[ord::get_db] findMaster $strip_gate]
  foreach iterm $gated {
    set gate [$iterm getInst]
    $gate swapMaster $gate_master
    lassign [centroid [input_iterms [output_net $gate]]] x y
    set box [$gate getBBox]
    $gate setLocation [expr {int($x) - [$box getDX] / 2}] [expr {int($y) - [$box getDY] / 2}]
  }

  # LEAVES AND LEVELS
  set leaves {}
  for {set leaf 0} {$leaf < $strip_leaves} {incr leaf} {
    set group [lrange $gated [expr {$leaf * $count / $strip_leaves}] \
      [expr {($leaf + 1) * $count / $strip_leaves - 1}]]
    if {[llength $group]} {
      lappend leaves [strip_level $group $strip_leaf_buffer]
    }
  }
  set level $leaves
  while {[llength $level] > 2} {
    set next {}
    foreach {first second} $level {
      set pins [list [$first findITerm A]]
      if {$second ne ""} {
        lappend pins [$second findITerm A]
      }
      lappend next [strip_level $pins $strip_buffer]
    }
    set level $next
  }

  # UNGATED REGISTERS
  # Each goes with the leaf nearest it, and each such group waits on a buffer of its own
  # on that leaf's net.
  set groups {}
  foreach pair $direct {
    lassign $pair x iterm
    set nearest 0
    set best ""
    foreach leaf $leaves {
      set gap [expr {abs([lindex [inst_center $leaf] 0] - $x)}]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set nearest $leaf
      }
    }
    dict lappend groups $nearest $iterm
  }
  set waits {}
  dict for {leaf iterms} $groups {
    set buffer [strip_level $iterms $strip_leaf_buffer]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [output_net $leaf]
    lappend waits $buffer $iterms
  }
  puts [format "trunk: strip of %s, %d gates on %d leaves, %d registers without a gate in %d groups" \
    [$tap getName] $count [llength $leaves] [llength $direct] [dict size $groups]]
  return [list $leaves $waits]
}

set strips {}
dict for {region tap} $side_taps {
  lappend strips [strip_tree $tap]
}
settle

# Groups behind one gate come to the latest group first, by delay in front of the gate.
foreach strip $strips {
  lassign $strip leaves waits
  set gates {}
  foreach leaf $leaves {
    foreach iterm [input_iterms [output_net $leaf]] {
      if {[is_leaf_gate [$iterm getInst]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap gate $gates {gate_mean $gate}]]
  foreach gate $gates {
    add_delay [list [$gate findITerm CLK]] [dbu_location {*}[inst_center $gate]] $latest \
      [list gate_mean $gate]
  }
  set means [lmap gate $gates {gate_mean $gate}]
  puts [format "trunk: strip gates %d, register groups %.1f to %.1f ps" [llength $gates] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

foreach strip $strips {
  lassign $strip leaves waits
  set gated_registers {}
  foreach leaf $leaves {
    lappend gated_registers {*}[register_sinks [output_net $leaf]]
  }
  set goal [late_mean $gated_registers]
  foreach {buffer iterms} $waits {
    add_delay [list [$buffer findITerm A]] [dbu_location {*}[inst_center $buffer]] $goal \
      [list late_mean $iterms]
  }
  puts [format "trunk: strip gated mean %.1f ps, ungated %s ps" $goal \
    [join [lmap {buffer iterms} $waits {format %.1f [late_mean $iterms]}] ", "]]
}
