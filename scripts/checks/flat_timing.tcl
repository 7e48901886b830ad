source [file join [file dirname [info script]] load_design.tcl]

set corner [need_env CHECK_CORNER]
set mode [need_env CHECK_MODE]
set out_dir [need_env CHECK_OUT]
file mkdir $out_dir
set top_module [need_env CHECK_TOP_MODULE pdu]
set slice_module [need_env CHECK_SLICE_MODULE pdu_slice]
set top_netlist [need_file [need_env CHECK_TOP_NETLIST] "top netlist"]
set slice_netlist [need_file [need_env CHECK_SLICE_NETLIST] "slice netlist"]
set top_spef [need_file [need_env CHECK_TOP_SPEF] "top SPEF"]
set slice_spef [need_file [need_env CHECK_SLICE_SPEF] "slice SPEF"]
set sdc_file [need_file [need_env CHECK_SDC] "constraints"]

# LOAD
# Both netlists are linked into one design, so the slices' own paths are timed with the top's constraints.
set copies [load_flat $top_module $top_netlist $slice_module $slice_netlist $top_spef $slice_spef $sdc_file $corner]
check_item "$mode $corner: [llength $copies] copies of $slice_module ([join $copies {, }]),\
  SPEF $top_spef and $slice_spef, [file tail $sdc_file]"

# SLACK
foreach {side flag} {setup -max hold -min} {
  set slack [worst_slack $flag]
  set report $out_dir/$side.rpt
  report_checks -path_delay [string range $flag 1 end] -group_path_count 10 -format full_clock_expanded > $report
  set endpoint ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Endpoint:\s+(\S+)} $line -> endpoint]} {
      break
    }
  }
  close $handle
  if {![string is double -strict $slack]} {
    check_item "$side: no slack found (unconstrained design?)" 0
    continue
  }
  set violations [sta::endpoint_violation_count [string range $flag 1 end]]
  check_item [format "%s: worst slack %.1f ps at %s, %d failing endpoints, paths in %s" \
    $side $slack $endpoint $violations $report] [expr {$slack >= 0}]
}

check_finish
