source [file join [file dirname [info script]] load_design.tcl]

set gate_limit 180
set insertion_limit 640
set region_skew_limit 60
set hierarchy_skew_limit 120
set sram_lead {60 80}
set fanout_without_tree 100

# LEVELS
set level [need_env CHECK_LEVEL]
set level_gates {
  pdu {slice0 slice1 slice2 slice3 slice4 slice5 slice6 slice7 tag events}
  pdu_slice {}
}
if {![dict exists $level_gates $level]} {
  check_abort "no regional gates are known for level $level"
}
set expected_gates [dict get $level_gates $level]
set divider_expected [expr {$level eq "pdu"}]

# LOAD
set mode [need_env CHECK_MODE]
set corner [need_env CHECK_CORNER]
set out_dir [need_env CHECK_OUT]
file mkdir $out_dir
set spef_file ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef_file $::env(CHECK_SPEF)
}
if {[catch {
  load_layout $level [need_env CHECK_DEF] $corner
  set ::clock_tree_built 1
  read_sdc [need_file [need_env CHECK_SDC] "constraints"]
  set_propagated_clock [all_clocks]
  set parasitics [load_parasitics $spef_file]
} error]} {
  check_abort $error
}

# CLOCK NETWORK
# Each clock pin is traced back through buffers, inverters and leaf clock gates to a regional
# gate, the divider's gate or a root.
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
      if {[regexp {u_clocking[./]u_gate_([^./]+)[./]} $cell_name -> gate]} {
        set region $gate
        break
      }
      if {[regexp {u_clocking[./]u_divider[./]} $cell_name]} {
        set region "cfg"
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
# sinks: clock, region, kind (flop, sram), pin, arrival in ps
# The divider's register shares the early tap with the divider's gate and forms the cfg_clk
# source with it, so it gets a region of its own outside every flop window.
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
    continue
  }
  if {$master eq "pdu_slice"} {
    continue
  }
  set kind [expr {[string match fakeram* $master] ? "sram" : "flop"}]
  set clocks [clock_names $pin]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set clock [expr {[lsearch $clocks cfg_clk] >= 0 ? "cfg_clk" : [lindex $clocks 0]}]
  set region [clock_region $pin]
  if {[regexp {u_clocking[./]u_divider[./]} [get_full_name $cell]]} {
    set region "divider"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    check_abort "[get_full_name $pin] has clock $clock but no arrival ('$arrival')"
  }
  lappend sinks [list $clock $region $kind [get_full_name $pin] $arrival]
}
if {[llength $sinks] == 0} {
  check_abort "no clock pins of registers or SRAMs found"
}

set gates [dict create]
set divider_gate ""
set slices {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  set is_gate [expr {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]}]
  if {$is_gate && [regexp {u_clocking[./]u_gate_([^./]+)[./]} $name -> gate]} {
    dict lappend gates $gate $cell
  }
  if {$is_gate && [regexp {u_clocking[./]u_divider[./]} $name]} {
    lappend divider_gate $cell
  }
  if {[get_property $cell ref_name] eq "pdu_slice"} {
    lappend slices $cell
  }
}

# SLICE FLOPS
# Each slice's own report, made at the same mode and corner, is added to the arrival at the
# slice's clock pins.
set slice_report ""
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
  if {[llength $slices] == 0 || [llength $slice_sinks] == 0} {
    check_abort "[llength $slices] slices in the layout, [llength $slice_sinks] sinks in $slice_report"
  }
  foreach slice $slices {
    set slice_name [get_full_name $slice]
    foreach port {core_clk rx_clk} {
      set port_pin [get_pins -of_objects $slice -filter "name==$port"]
      set port_clocks($port) [clock_names $port_pin]
      set port_arrival($port) [get_property $port_pin arrival_max_rise]
      set port_region($port) [clock_region $port_pin]
      if {[llength $port_clocks($port)] != 1 || ![string is double -strict $port_arrival($port)]} {
        check_abort "$slice_name/$port has clocks {$port_clocks($port)} and arrival '$port_arrival($port)'"
      }
    }
    foreach sink $slice_sinks {
      lassign $sink port region kind pin arrival
      if {![info exists port_arrival($port)]} {
        check_abort "slice report names clock $port, which is not a slice clock pin"
      }
      lappend sinks [list $port_clocks($port) $port_region($port) $kind "$slice_name/$pin" \
        [expr {$port_arrival($port) + $arrival}]]
    }
  }
}

# DETAIL FILE
set handle [open $out_dir/sinks.tsv w]
puts $handle "# clock\tregion\tkind\tpin\tarrival_ps"
foreach sink $sinks {
  puts $handle [join $sink "\t"]
}
close $handle

# GROUPS
# Regions are keyed by clock and region, and named for the report.
proc group_name {clock region} {
  global expected_gates level
  if {$region in $expected_gates} {
    return [expr {$clock eq "core_clk" ? "$region region" : "$clock $region region"}]
  }
  if {$region eq "cfg" && $clock eq "cfg_clk"} {
    return "cfg_clk flops"
  }
  if {$region eq "ungated"} {
    return [expr {$clock eq "core_clk" && $level eq "pdu" ? "ungated branch" : "$clock tree"}]
  }
  return "$clock $region"
}

set flops [dict create]
set srams [dict create]
set divider_sinks {}
set hierarchy {}
foreach sink $sinks {
  lassign $sink clock region kind pin arrival
  if {$region eq "divider"} {
    lappend divider_sinks $sink
  } elseif {$kind eq "sram"} {
    dict lappend srams "$clock $region" $sink
  } else {
    dict lappend flops "$clock $region" $sink
    if {$clock in {core_clk cfg_clk}} {
      lappend hierarchy $arrival
    }
  }
}

# Gated regions, the ungated branch and the cfg_clk flops come first, the rx trees after the
# hierarchy.
set core_keys {}
foreach gate $expected_gates {
  lappend core_keys "core_clk $gate"
}
lappend core_keys "core_clk ungated"
if {$divider_expected} {
  lappend core_keys "cfg_clk cfg"
}
set other_keys {}
foreach key [lsort -dictionary [dict keys $flops]] {
  if {$key ni $core_keys} {
    lappend other_keys $key
  }
}

proc arrivals {group} {
  return [lsort -real [lmap sink $group {lindex $sink 4}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc path_tail {path count} {
  return [file join {*}[lrange [file split $path] end-[expr {$count - 1}] end]]
}

# REPORT
# Every line goes to the report file and to the check's output, where a missed target fails.
set report_lines {}

proc report_line {text {verdict ""}} {
  set text [string trimright "$text $verdict"]
  lappend ::report_lines $text
  check_item $text [expr {$verdict ne "FAIL"}]
}

proc verdict {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}

proc window_line {name times limit skew_limit} {
  if {[llength $times] == 0} {
    report_line [format "%-22s %8d %8s %8s %8s  %-24s" $name 0 - - - "flops expected"] FAIL
    return
  }
  set low [lindex $times 0]
  set high [lindex $times end]
  set skew [expr {$high - $low}]
  if {$limit eq ""} {
    set target "skew $skew_limit"
    set ok [expr {$skew <= $skew_limit}]
  } else {
    set target "max $limit, skew $skew_limit"
    set ok [expr {$high <= $limit && $skew <= $skew_limit}]
  }
  report_line [format "%-22s %8d %8.1f %8.1f %8.1f  %-24s" $name [llength $times] $low $high $skew $target] \
    [verdict $ok]
}

report_line "Clock trunk of $level, $mode mode, $corner corner"
report_line "Late arrivals at rising clock edges, in ps from each clock's port, with propagated clocks and"
if {$spef_file ne ""} {
  report_line "the SDC's derates. Parasitics from [path_tail $spef_file 2]."
} else {
  report_line "the SDC's derates. Parasitics estimated from placement."
}
if {$slice_report ne ""} {
  report_line "A slice's flops count at its clock pin plus its own report ([path_tail $slice_report 4])."
}

# STRUCTURE
set found_gates [lsort -dictionary [dict keys $gates]]
set gates_ok [expr {[lsort -dictionary $expected_gates] eq $found_gates}]
foreach gate $found_gates {
  if {[llength [dict get $gates $gate]] != 1} {
    set gates_ok 0
  }
}
set buffer_count [dict size $tree_cells]
report_line ""
report_line [format "%-22s %8s  %-24s" structure found target]
report_line [format "%-22s %8d  %-24s" "clock tree buffers" $buffer_count "more than 0"] \
  [verdict [expr {$buffer_count > 0}]]
report_line [format "%-22s %8d  %-24s" "largest clock fanout" $largest_fanout "at most $fanout_without_tree"] \
  [verdict [expr {$largest_fanout <= $fanout_without_tree}]]
report_line [format "%-22s %8d  %-24s" "regional gates" [llength $found_gates] [llength $expected_gates]] \
  [verdict $gates_ok]
report_line [format "%-22s %8d  %-24s" "divider gates" [llength $divider_gate] $divider_expected] \
  [verdict [expr {[llength $divider_gate] == $divider_expected}]]
report_line [format "%-22s %8d  %-24s" "flops without a clock" [llength $unclocked] 0] \
  [verdict [expr {[llength $unclocked] == 0}]]
foreach pin [lrange $unclocked 0 9] {
  report_line "  no clock at $pin"
}
if {$largest_fanout > $fanout_without_tree || $buffer_count == 0} {
  report_line "No clock tree is built in this layout: the figures below are those of bare nets."
}

# GATES
set listed $expected_gates
foreach gate $found_gates {
  if {$gate ni $listed} {
    lappend listed $gate
  }
}
if {[llength $listed] || [llength $divider_gate] || [llength $divider_sinks]} {
  report_line ""
  report_line [format "%-22s %8s  %-24s" gate "clock pin" target]
}
foreach gate $listed {
  if {![dict exists $gates $gate]} {
    report_line [format "%-22s %8s  %-24s" $gate missing "max $gate_limit"] FAIL
    continue
  }
  set clock_pin [get_pins -of_objects [lindex [dict get $gates $gate] 0] -filter "name==CLK"]
  set latency [get_property $clock_pin arrival_max_rise]
  if {$gate in $expected_gates} {
    report_line [format "%-22s %8.1f  %-24s" $gate $latency "max $gate_limit"] [verdict [expr {$latency <= $gate_limit}]]
  } else {
    report_line [format "%-22s %8.1f  %-24s" $gate $latency "not a regional gate"] FAIL
  }
}
foreach cell $divider_gate {
  set latency [get_property [get_pins -of_objects $cell -filter "name==CLK"] arrival_max_rise]
  report_line [format "%-22s %8.1f  %-24s" "divider gate" $latency "none, cfg_clk source"] "-"
}
foreach sink $divider_sinks {
  report_line [format "%-22s %8.1f  %-24s" "divider register" [lindex $sink 4] "none, cfg_clk source"] "-"
}

# FLOPS
report_line ""
report_line [format "%-22s %8s %8s %8s %8s  %-24s" flops count min max skew target]
foreach key $core_keys {
  set times [expr {[dict exists $flops $key] ? [arrivals [dict get $flops $key]] : {}}]
  window_line [group_name {*}$key] $times $insertion_limit $region_skew_limit
}
window_line "across the hierarchy" [lsort -real $hierarchy] "" $hierarchy_skew_limit
foreach key $other_keys {
  window_line [group_name {*}$key] [arrivals [dict get $flops $key]] $insertion_limit $region_skew_limit
}

# SRAMS
# Each SRAM clock pin leads the mean arrival at its region's flops. The lead shrinks with every
# other delay at the faster corners, so it is judged at the slow corner alone.
if {[dict size $srams]} {
  lassign $sram_lead lead_least lead_most
  set lead_judged [expr {$corner eq "slow"}]
  set target [expr {$lead_judged ? "lead $lead_least to $lead_most, max $insertion_limit" : "max $insertion_limit"}]
  report_line ""
  report_line [format "%-22s %8s %8s %8s %9s %9s  %-24s" "SRAM clock pins" count min max "lead min" "lead max" target]
  foreach key [lsort -dictionary [dict keys $srams]] {
    set times [arrivals [dict get $srams $key]]
    set low [lindex $times 0]
    set high [lindex $times end]
    if {![dict exists $flops $key]} {
      report_line [format "%-22s %8d %8.1f %8.1f %9s %9s  %-24s" [group_name {*}$key] [llength $times] $low $high \
        - - "no flops to lead"] FAIL
      continue
    }
    set reference [mean [arrivals [dict get $flops $key]]]
    set lead_low [expr {$reference - $high}]
    set lead_high [expr {$reference - $low}]
    set ok [expr {$high <= $insertion_limit}]
    if {$lead_judged} {
      set ok [expr {$ok && $lead_low >= $lead_least && $lead_high <= $lead_most}]
    }
    report_line [format "%-22s %8d %8.1f %8.1f %9.1f %9.1f  %-24s" [group_name {*}$key] [llength $times] $low $high \
      $lead_low $lead_high $target] [verdict $ok]
  }
}

set handle [open $out_dir/report.txt w]
puts $handle [join $report_lines "\n"]
close $handle
check_item "report in $out_dir/report.txt, every sink's arrival in $out_dir/sinks.tsv"

check_finish
