source [file join [file dirname [info script]] load_design.tcl]

set gate_limit 180
set insertion_limit 640
set region_skew_limit 60
set hierarchy_skew_limit 120
set gate_count [dict get {pdu 11 pdu_slice 0} [need_env CHECK_LEVEL]]
set fanout_without_tree 100

# LOAD
set level [need_env CHECK_LEVEL]
set out_dir [need_env CHECK_OUT]
file mkdir $out_dir
set spef_file ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef_file $::env(CHECK_SPEF)
}
if {[catch {
  load_layout $level [need_env CHECK_DEF] slow
  set ::clock_tree_built 1
  read_sdc [need_file [need_env CHECK_SDC] "constraints"]
  set_propagated_clock [all_clocks]
  set parasitics [load_parasitics $spef_file]
} error]} {
  check_abort $error
}
check_item "slow corner, propagated clocks, $parasitics, late arrivals at rising clock edges with the SDC's derates"

# CLOCK NETWORK
# Each clock pin is traced back through buffers, inverters and leaf clock gates to a regional gate or a root.
set region_of_net [dict create]
set tree_cells [dict create]
set largest_fanout 0
set largest_net ""

proc clock_region {pin} {
  global region_of_net tree_cells largest_fanout largest_net
  set visited {}
  set region ""
  while {$region eq ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      set region "unconnected"
      break
    }
    set net_name [get_full_name $net]
    if {[dict exists $region_of_net $net_name]} {
      set region [dict get $region_of_net $net_name]
      break
    }
    lappend visited $net_name
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    if {$fanout > $largest_fanout} {
      set largest_fanout $fanout
      set largest_net $net_name
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set region "ungated"
      break
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    set cell_name [get_full_name $cell]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      dict set tree_cells $cell_name 1
      set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    } elseif {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
      if {[regexp {^(.*u_clocking[./]u_gate_[^./]+)[./]} $cell_name -> gate]} {
        set region $gate
        break
      }
      set pin [get_pins -of_objects $cell -filter "name==CLK"]
    } else {
      set region "ungated"
    }
  }
  foreach net_name $visited {
    dict set region_of_net $net_name $region
  }
  return $region
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock name]
  }
  return [lsort $names]
}

# SINKS
# sinks: clock, region, kind (flop, sram, slice), pin, arrival in ps
set sinks {}
set gates {}
set slices {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
    continue
  }
  set kind flop
  if {[string match fakeram* $master]} {
    set kind sram
  } elseif {$master eq "pdu_slice"} {
    continue
  }
  set clocks [clock_names $pin]
  if {[llength $clocks] == 0} {
    check_item "[get_full_name $pin] has no clock" 0
    continue
  }
  set clock [expr {[lsearch $clocks cfg_clk] >= 0 ? "cfg_clk" : [lindex $clocks 0]}]
  lappend sinks [list $clock [clock_region $pin] $kind [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {[regexp {u_clocking[./]u_gate_[^./]+[./]} $name] && $lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
    lappend gates $cell
  }
  if {[get_property $cell ref_name] eq "pdu_slice"} {
    lappend slices $cell
  }
}
if {[llength $sinks] == 0} {
  check_abort "no clock pins of registers or SRAMs found"
}

# TREE PRESENCE
set buffer_count [dict size $tree_cells]
check_item "clock tree: $buffer_count buffers and inverters between roots and [llength $sinks] sinks,\
  largest clock fanout $largest_fanout ($largest_net)" \
  [expr {$buffer_count > 0 && $largest_fanout <= $fanout_without_tree}]
if {$buffer_count == 0} {
  check_item "no clock tree is built in this database: latencies below are those of bare nets" 0
}

# REGIONAL GATES
check_item "[llength $gates] regional gates found, $gate_count expected" [expr {[llength $gates] == $gate_count}]
foreach gate $gates {
  set clock_pin [get_pins -of_objects $gate -filter "name==CLK"]
  set latency [get_property $clock_pin arrival_max_rise]
  check_item [format "gate %s: latency %.1f ps at CLK from the core_clk port, limit %d" \
    [get_full_name $gate] $latency $gate_limit] [expr {$latency <= $gate_limit}]
}

# SLICE FLOPS THROUGH THE SLICE REPORT
if {$level eq "pdu"} {
  set slice_report [need_file [need_env CHECK_SLICE_REPORT] "slice trunk report"]
  set slice_sinks {}
  set handle [open $slice_report]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
      check_abort "unparsed line in $slice_report: $line"
    }
    lappend slice_sinks $fields
  }
  close $handle
  check_item "slice flops: insertion inside the slice from $slice_report ([llength $slice_sinks] sinks),\
    added to the arrival at each slice's clock pin"
  foreach slice $slices {
    set slice_name [get_full_name $slice]
    foreach port {core_clk rx_clk} {
      set port_pin [get_pins -of_objects $slice -filter "name==$port"]
      set port_clocks($port) [clock_names $port_pin]
      set port_arrival($port) [get_property $port_pin arrival_max_rise]
      set port_region($port) [clock_region $port_pin]
    }
    set count 0
    foreach sink $slice_sinks {
      lassign $sink port region kind pin arrival
      if {![info exists port_arrival($port)]} {
        check_abort "slice report names clock $port, which is not a slice clock pin"
      }
      set clock [lindex $port_clocks($port) 0]
      lappend sinks [list $clock $port_region($port) $kind "$slice_name/$pin" [expr {$port_arrival($port) + $arrival}]]
      incr count
    }
    check_item [format "slice %s: core_clk pin at %.1f ps (%s), rx_clk pin at %.1f ps (%s), %d sinks added" \
      $slice_name $port_arrival(core_clk) $port_region(core_clk) $port_arrival(rx_clk) \
      [join $port_clocks(rx_clk) +] $count]
  }
}

# DETAIL FILE
set handle [open $out_dir/sinks.tsv w]
puts $handle "# clock\tregion\tkind\tpin\tarrival_ps"
foreach sink $sinks {
  puts $handle [join $sink "\t"]
}
close $handle
check_item "every sink's arrival is in $out_dir/sinks.tsv"

# INSERTION AND SKEW
proc summarize {label sinks kinds skew_limit} {
  global insertion_limit
  set arrivals {}
  set worst ""
  set worst_arrival -1e9
  set over 0
  foreach sink $sinks {
    lassign $sink clock region kind pin arrival
    if {[lsearch $kinds $kind] < 0} {
      continue
    }
    lappend arrivals $arrival
    if {$arrival > $worst_arrival} {
      set worst_arrival $arrival
      set worst $pin
    }
    if {$arrival > $insertion_limit} {
      incr over
    }
  }
  if {[llength $arrivals] == 0} {
    return
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set skew [expr {$high - $low}]
  set text [format "%s: %d %s, insertion %.1f to %.1f ps (limit %d, %d over, latest %s), skew %.1f ps" \
    $label [llength $arrivals] [join $kinds "/"] $low $high $insertion_limit $over $worst $skew]
  if {$skew_limit ne ""} {
    append text " (limit $skew_limit)"
    check_item $text [expr {$over == 0 && $skew <= $skew_limit}]
  } else {
    check_item $text [expr {$over == 0}]
  }
}

set groups [dict create]
foreach sink $sinks {
  lassign $sink clock region
  dict lappend groups "$clock $region" $sink
}
foreach key [lsort [dict keys $groups]] {
  summarize "region $key" [dict get $groups $key] flop $region_skew_limit
}
foreach sink $sinks {
  lassign $sink clock region kind pin arrival
  if {$kind eq "sram"} {
    check_item [format "SRAM %s: insertion %.1f ps (%s %s), limit %d" $pin $arrival $clock $region \
      $insertion_limit] [expr {$arrival <= $insertion_limit}]
  }
}
set core_sinks {}
foreach sink $sinks {
  if {[lindex $sink 0] eq "core_clk"} {
    lappend core_sinks $sink
  }
}
summarize "core_clk across the hierarchy" $core_sinks flop $hierarchy_skew_limit

check_finish
