source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/place.tcl
source $flow_dir/$level/cts_settings.tcl
source $flow_dir/$level/route_settings.tcl

# A level may keep more setup in hand here, for what sign-off's extraction adds.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $setup_margin
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}

# DESIGN
# The database carries its own LEF. The setup's Liberty reader loads one corner without
# naming it, so each pass hands read_liberty the corner it fills and notes the file for
# the shift scenes.
define_corners slow fast
set corner_libraries {}
rename read_liberty read_liberty_of_corner
foreach corner {slow fast} {
  proc read_liberty {file} "read_liberty_of_corner -corner $corner \$file
    dict lappend ::corner_libraries $corner \$file"
  read_timing $corner
}
rename read_liberty {}
rename read_liberty_of_corner read_liberty

set eco_from 4_route
if {[info exists ::env(ECO_FROM)]} {
  set eco_from $::env(ECO_FROM)
}
read_db $build_dir/$eco_from.odb
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]
if {[info exists shift_scenes] && $shift_scenes} {
  add_shift_scenes
}
set_parasitics
set_repair_cells
set_crosstalk_repair
set_routing_layers -signal $signal_layers -clock $tree_layers

# PARASITICS
# The repairs go by the extracted wires, which one set of rules gives for both corners.
proc read_extraction {spef_file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
}

read_extraction $build_dir/4_2_eco_before.spef
read_port_budgets
set timing_report $report_dir/4_2_eco_timing.rpt
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
set stream [open $timing_report w]
foreach corner {slow fast} {
  puts $stream [format "before: %-5s setup WNS %8.2f ps  hold WNS %8.2f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $stream

# STATE BEFORE THE REPAIR
# Each net's pins and each cell's place and master, so that only the wires the repair
# touched are routed again.
set block [ord::get_db_block]
set net_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set net_pins [$net getName] [lsort $pins]
}
set cell_state {}
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# REPAIR
global_route -start_incremental

# PORT REGISTER CLOCKS
# Port budgets count from the mean clock arrival of all the level's registers, and sign-off
# holds every register on a port path within 5% of the period of that mean at every corner.
# A level may name groups of port registers whose branch leaves a head shared with other
# sinks (port_clock_groups). On the extracted wires a late group loses delay cells above
# its branch point, which go in front of the other branches instead, and an early group
# gains them on its own branch. Wire delay is the same at both corners and cell delay is
# not, so a group is centred between its offsets at the two corners, and the mean that it
# moves is measured again each round. At the top the relays' branches came 17 to 44 ps
# after the mean at the slow corner and 23 to 49 ps at the fast corner, on chains that the
# tree stage had priced at the rule's width, which the router does not draw.
proc bypass_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [output_net $inst]
  set input_kept [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  $output_net setDoNotTouch 0
  foreach iterm [input_iterms $output_net] {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input_net
    $load setDoNotTouch $kept
  }
  $inst setDoNotTouch 0
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  $input_net setDoNotTouch $input_kept
}

proc delay_chain {iterm count location} {
  global delay_buffer
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set pins [list [sta::db_to_sta_pin $iterm]]
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -load_pins $pins -buffer_cell $delay_buffer -location $location \
      -buffer_name trunk_delay -net_name trunk_delay]
    lappend cells $buffer
    [output_net $buffer] setDoNotTouch 1
    set pins [list [sta::db_to_sta_pin [$buffer findITerm A]]]
  }
  $net setDoNotTouch $kept
  return $cells
}

if {[info exists port_clock_groups]} {
  source $flow_dir/trunk/measure.tcl
  lassign $port_clock_stage stage_slow stage_fast
  for {set round 1} {$round <= 3} {incr round} {
    set bycorner [::clock_arrival::sinks core_clk]
    set moves 0
    foreach pattern $port_clock_groups {
      set offsets {}
      set member {}
      dict for {corner pins} $bycorner {
        set times {}
        dict for {pin time} $pins {
          if {[string match $pattern [get_full_name [$pin instance]]]} {
            lappend times $time
            dict set member [[sta::sta_to_db_pin $pin] getId] $pin
          }
        }
        if {![llength $times]} {
          error "eco: no register of $pattern reaches core_clk"
        }
        lappend offsets [expr {[mean $times] - [::clock_arrival::mean $pins]}]
      }
      set stages [expr {round([tcl::mathop::+ {*}$offsets] / ($stage_slow + $stage_fast))}]
      puts [format "eco: round %d, port registers %s at %s ps from the mean, %+d delay cells" $round \
        $pattern [join [lmap offset $offsets {format %+.1f $offset}] " and "] [expr {-$stages}]]
      if {$stages == 0} {
        continue
      }

      # The branch point is the first net above the group that reaches other sinks too.
      set entry [sta::sta_to_db_pin [lindex [dict values $member] 0]]
      while {1} {
        set driver [driver_inst [$entry getNet]]
        set others 0
        foreach sink [register_sinks [$entry getNet]] {
          if {![dict exists $member [$sink getId]]} {
            set others 1
            break
          }
        }
        if {$others || $driver eq ""} {
          break
        }
        if {[is_repeater $driver]} {
          set entry [$driver findITerm A]
        } elseif {[is_leaf_gate $driver]} {
          set entry [$driver findITerm CLK]
        } else {
          break
        }
      }
      set branch_net [$entry getNet]
      set added {}
      if {$stages > 0} {
        # Delay cells straight above the branch point, the others with a single load.
        set removable {}
        set driver [driver_inst $branch_net]
        while {[llength $removable] < $stages && $driver ne "" && [string match trunk_delay* [$driver getName]]} {
          lappend removable $driver
          set driver [driver_inst [[$driver findITerm A] getNet]]
          if {$driver ne "" && [llength [input_iterms [output_net $driver]]] != 1} {
            break
          }
        }
        if {![llength $removable]} {
          puts "eco: no delay cell above the branch of $pattern"
          continue
        }
        set siblings {}
        foreach load [input_iterms $branch_net] {
          if {[$load getInst] ne [$entry getInst]} {
            lappend siblings $load
          }
        }
        set location [dbu_location {*}[inst_center [lindex $removable 0]]]
        foreach cell $removable {
          bypass_buffer $cell
        }
        foreach sibling $siblings {
          unset_dont_touch [get_cells [[$sibling getInst] getName]]
          lappend added [$sibling getInst] {*}[delay_chain $sibling [llength $removable] $location]
        }
        incr moves [llength $removable]
      } else {
        unset_dont_touch [get_cells [[$entry getInst] getName]]
        lappend added [$entry getInst] {*}[delay_chain $entry [expr {-$stages}] \
          [dbu_location {*}[inst_center [$entry getInst]]]]
        incr moves [expr {-$stages}]
      }
      foreach cell $added {
        set_dont_touch [get_cells [$cell getName]]
      }
    }
    if {!$moves} {
      break
    }
  }
  read_port_budgets
}

# SURPLUS HOLD CELLS
# A level may take out hold cells that the extracted wires no longer need (trim_hold_cells
# and trim_hold_margin in its route settings). Hold repair at global route reads the
# clocks from the tree stage's estimates, and at the top the relays' clocks come out later
# on the routed wires than estimated there. A hold cell goes only where its path misses
# setup, and only while every hold check behind it keeps the margin after losing the
# cell's own fast delay. Each removal is timed again before the next cell is judged.
if {[info exists trim_hold_cells] && $trim_hold_cells} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set slack [get_property [get_pins [$inst getName]/Y] slack_max]
      if {$slack < 0} {
        lappend candidates [list $slack [$inst getName]]
      }
    }
  }
  set trimmed 0
  foreach item [lsort -real -index 0 $candidates] {
    set name [lindex $item 1]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set output [get_pins $name/Y]
    if {[get_property $output slack_max] >= 0} {
      continue
    }
    set cell_delay [expr {[get_property $output arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
    if {[get_property $output slack_min] - $cell_delay < $trim_hold_margin} {
      continue
    }
    remove_buffers $name
    incr trimmed
  }

  # A cell before a branch point pads every branch behind it. Where it still stands on a
  # path that misses setup by more than trim_shared_floor, it goes as well, and the hold
  # repair below pads only the branches that then miss hold, after the branch point.
  set shared 0
  if {[info exists trim_shared_floor]} {
    foreach item [lsort -real -index 0 $candidates] {
      set name [lindex $item 1]
      if {[$block findInst $name] eq "NULL"} {
        continue
      }
      if {[get_property [get_pins $name/Y] slack_max] >= $trim_shared_floor} {
        continue
      }
      remove_buffers $name
      incr shared
    }
  }
  puts "eco: $trimmed of [llength $candidates] hold cells on paths that miss setup taken out, and $shared before branch points"
}
if {[info exists close_reachable]} {
  source $::env(TOOL_HOOKS)/timing_repair.tcl
}

# FAST PORT CONES
# A level may name input ports whose paths into registers take the SLVT cell of each size
# (fast_cone_ports). Such a port's budget leaves less than the cone's logic needs at the
# slow corner, and hold repair then pads only the short branches of the cone.
if {[info exists fast_cone_ports]} {
  set swapped {}
  foreach port $fast_cone_ports {
    foreach path [sta::find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 10000 \
        -endpoint_path_count 1] {
      foreach pin [[$path path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $swapped [$inst getName]]} {
          continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
          continue
        }
        if {![regsub {_(R|L)$} [$master getName] {_SL} fast_name]} {
          continue
        }
        set fast_master [[ord::get_db] findMaster $fast_name]
        if {$fast_master ne "NULL"} {
          $inst swapMaster $fast_master
          dict set swapped [$inst getName] 1
        }
      }
    }
  }
  puts "eco: [dict size $swapped] cells behind [join $fast_cone_ports {, }] made SLVT"
}

# INPUT PORT BUFFERS
# Setup repair at placement can rebuffer an input port's net and leave the port driving logic
# directly, which sign-off's electrical check refuses. A level that buffers its inputs gets a
# buffer back on every such port.
if {[info exists buffer_inputs] && $buffer_inputs} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set rebuffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [$bterm getName] in $clock_ports || [llength [$net getITerms]] == 0} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] || [$master isSequential]} {
        set bare 1
      }
    }
    if {$bare} {
      set name [$bterm getName]
      insert_buffer -buffer_cell $input_buffer -net [get_nets [$net getName]] \
        -buffer_name input_eco -net_name input_eco
      lappend rebuffered $name
    }
  }
  puts "eco: [llength $rebuffered] input ports buffered again: [join $rebuffered {, }]"
}

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
# Hold is repaired only where an end misses its margin. Otherwise the repair pads ends that
# already meet it, and every padded net would be routed again.
if {[sta::worst_slack -min] < $eco_hold_margin} {
  repair_hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}

# HOLD CELLS ON LATE PATHS
# A level may give the hold cells on paths that still miss the setup margin a lower threshold
# voltage (hold_vt_swap and hold_vt_margin in its route settings), while every hold check behind
# the cell keeps that margin. A faster cell of the same size gains more at the slow corner than
# it loses at the fast one, and needs no new wires.
if {[info exists hold_vt_swap] && $hold_vt_swap} {
  set swapped 0
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin -sort_by_slack] {
    foreach pin [[$path path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match hold* [$inst getName]] || ![regsub {_R$} [$master getName] {_L} fast_name]} {
        continue
      }
      set fast_master [[ord::get_db] findMaster $fast_name]
      if {$fast_master eq "NULL"} {
        continue
      }
      set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      $inst swapMaster $fast_master
      if {[get_property $output slack_min] < $hold_vt_margin} {
        $inst swapMaster $master
      } else {
        incr swapped
      }
    }
  }
  puts "eco: $swapped hold cells on paths under the setup margin made LVT"
}

# HOLD AT BLOCK INPUTS
# A level may pad the input pins of its hardened blocks that hold repair leaves under the
# margin (block_input_hold_cell, block_input_hold_limit and block_input_setup_room in its
# route settings). The block's view asks for hold at its pin against its own clock pin, and
# where the port buffer stands next to that pin, repair found no row for its cells and left
# the end. Cells go in front of the pin one at a time, each timed again, and only on paths
# with setup room to spare, since the legalizer may move a cell far in a full strip.
if {[info exists block_input_hold_cell]} {
  unset_dont_use [get_lib_cells $block_input_hold_cell]
  set padded_pins 0
  set padded_cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net_type [[$iterm getNet] getSigType]
      if {$net_type in {POWER GROUND CLOCK}} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      if {[get_property $pin slack_min] >= $eco_hold_margin} {
        continue
      }
      set box [$iterm getBBox]
      set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
      set count 0
      while {$count < $block_input_hold_limit && [get_property $pin slack_min] < $eco_hold_margin
             && [get_property $pin slack_max] >= $block_input_setup_room} {
        set net [$iterm getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -load_pins $pin -buffer_cell $block_input_hold_cell -location $location \
          -buffer_name block_hold -net_name block_hold
        $net setDoNotTouch $kept
        incr count
      }
      if {$count} {
        puts [format "eco: %s padded by %d cells, hold %.1f ps" $name $count [get_property $pin slack_min]]
        incr padded_pins
        incr padded_cells $count
      }
    }
  }
  set_dont_use [get_lib_cells $block_input_hold_cell]
  puts "eco: $padded_cells cells in front of $padded_pins block input pins"
}

# A level may repair slew once more after hold repair, whose delay cells are weak and can
# stand at the far end of a long wire (slew_after_hold in its route settings).
if {[info exists slew_after_hold] && $slew_after_hold} {
  repair_design
}

# Only new and resized cells move while the rows are legalized. The others are locked
# around it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cell_state $name]
      && [lindex [dict get $cell_state $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
# A net is routed again where its pins changed, or where a cell on it moved or took
# another master.
set touched 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    set state [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $cell_state [$inst getName]] || [dict get $cell_state [$inst getName]] ne $state} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: wires of $touched nets destroyed"
global_route -end_incremental -congestion_report_file $report_dir/4_2_eco_congestion.rpt

# DETAILED ROUTE
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/4_2_eco_drc.rpt -droute_end_iter $detail_route_iterations
write_stage 4_2_eco

# REPORTS
read_extraction $build_dir/4_2_eco_after.spef
read_port_budgets
set stream [open $timing_report a]
foreach corner {slow fast} {
  puts $stream [format "after:  %-5s setup WNS %8.2f ps  hold WNS %8.2f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts $stream "nets routed again: $touched"

# KEPT DATABASE
# A resize moves its neighbours, and the nets routed again can leave a port path worse than
# the router did. Where the ECO ends with setup missed and worse than it found it, and hold met
# before, the routed database stands as the stage's result.
set setup_after [sta::worst_slack -max -corner slow]
if {$setup_after < 0 && $setup_after < $setup_before && $hold_before >= 0} {
  foreach extension {odb def v} {
    file copy -force $build_dir/$eco_from.$extension $build_dir/4_2_eco.$extension
  }
  puts $stream [format "kept: %s, since the ECO left setup at %.2f ps against %.2f ps before" $eco_from \
    $setup_after $setup_before]
}
close $stream
report_tns >> $timing_report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded >> $timing_report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    >> $timing_report
}
if {[info exists shift_scenes] && $shift_scenes} {
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes shift_$corner -group_path_count 5 \
      -format full_clock_expanded >> $timing_report
  }
}
