# PLANNED WAYS
# The trunk's long branches keep off the macros, where the legalizer would have thrown
# their buffers aside. A south-row branch runs along the south port strip and up its pair
# channel. A north-row branch climbs beside the tag table, runs along the middle of
# the spine and up its pair channel.
proc inst_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "trunk: no instance $name"
  }
  return [$inst getBBox]
}

proc macro_box {pattern} {
  set found [find_insts $pattern *]
  if {[llength $found] != 1} {
    error "trunk: [llength $found] macros found for $pattern"
  }
  return [[lindex $found 0] getBBox]
}

# The tag unit's region takes the whole centre beside the tag table, and the legalizer
# throws other cells out of it. North of the pool SRAMs, free rows remain between the
# tag table and the narrower context SRAMs of lanes 1 and 2, and the north-row branches
# of each pair climb there.
proc centre_lane_x {lane} {
  if {($lane % 4) < 2} {
    set column [macro_box u_ctx_main1?u_macro]
    return [expr {([$column xMax] + [[macro_box u_tag_table?u_bank0?u_macro] xMin]) / 2}]
  }
  set column [macro_box u_ctx_main2?u_macro]
  return [expr {([[macro_box u_tag_table?u_bank2?u_macro] xMax] + [$column xMin]) / 2}]
}

proc spine_middle_y {} {
  return [expr {([[inst_box u_slice0] yMax] + [[inst_box u_slice4] yMin]) / 2}]
}

proc pair_channel_x {lane} {
  set first [expr {2 * (($lane % 4) / 2)}]
  set left [inst_box u_slice$first]
  set right [inst_box u_slice[expr {$first + 1}]]
  return [expr {([$left xMax] + [$right xMin]) / 2}]
}

proc south_strip_y {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {([$core yMin] + [[inst_box u_slice0] yMin]) / 2}]
}

# Corners of the way from a gate to a lane's pair channel at the given height, in dbu.
proc lane_way {gate lane y} {
  lassign [inst_center $gate] gate_x gate_y
  set channel_x [pair_channel_x $lane]
  if {$lane < 4} {
    set strip_y [south_strip_y]
    return [list [list $gate_x $gate_y] [list $gate_x $strip_y] [list $channel_x $strip_y] \
      [list $channel_x $y]]
  }
  set centre_x [centre_lane_x $lane]
  set spine_y [spine_middle_y]
  return [list [list $gate_x $gate_y] [list $centre_x $gate_y] [list $centre_x $spine_y] \
    [list $channel_x $spine_y] [list $channel_x $y]]
}

# Points along a way, from its end back to its start, at most step um apart. The end
# itself is left out, because the buffers that a chain feeds stand there.
proc way_points {way step} {
  set step [ord::microns_to_dbu $step]
  set points {}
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
proc pin_buffers {iterms location cell name} {
  set buffers {}
  foreach iterm $iterms {
    lappend buffers [insert_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] \
      -buffer_cell $cell -location $location -buffer_name $name -net_name $name]
  }
  return $buffers
}

# Chain of buffers from the way's start to the given buffers; returns the chain's first
# buffer, at the start.
proc chain_to {way buffers step cell name} {
  set loads [lmap buffer $buffers {sta::db_to_sta_pin [$buffer findITerm A]}]
  foreach point [way_points $way $step] {
    set buffer [insert_buffer -load_pins $loads -buffer_cell $cell -location $point \
      -buffer_name $name -net_name $name]
    set loads [list [sta::db_to_sta_pin [$buffer findITerm A]]]
  }
  return $buffer
}

# SPACED WIRES
# The chains' nets run on M6 and M7 at the least width and twice the spacing. The router drew
# a rule of twice the width at the least width, while the tree stage priced it at half the
# resistance.
proc space_nets {nets} {
  global trunk_rule trunk_layers
  if {[[ord::get_db_block] findNonDefaultRule $trunk_rule] eq "NULL"} {
    set layers [string map {- :} $trunk_layers]
    create_ndr -name $trunk_rule -spacing [list $layers *2]
  }
  set names [lmap net $nets {$net getName}]
  foreach name $names {
    assign_ndr -ndr $trunk_rule -net $name
  }
  set_net_routing -layers $trunk_layers [get_nets $names]
}

# Nets of a chain from its first buffer on, up to the first net with several loads.
proc chain_nets {first} {
  set nets {}
  set inst $first
  while {[is_repeater $inst]} {
    set net [output_net $inst]
    lappend nets $net
    set loads [input_iterms $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
  }
  return $nets
}
