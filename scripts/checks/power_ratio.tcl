source [file join [file dirname [info script]] load_design.tcl]

set ratio_limit_pct 15.0
set annotation_floor_pct 95.0

set corner [need_env CHECK_CORNER]
set out_dir [need_env CHECK_OUT]
file mkdir $out_dir
set top_module [need_env CHECK_TOP_MODULE pdu]
set slice_module [need_env CHECK_SLICE_MODULE pdu_slice]
set top_netlist [need_file [need_env CHECK_TOP_NETLIST] "top netlist"]
set slice_netlist [need_file [need_env CHECK_SLICE_NETLIST] "slice netlist"]
set top_spef [need_file [need_env CHECK_TOP_SPEF] "top SPEF"]
set slice_spef [need_file [need_env CHECK_SLICE_SPEF] "slice SPEF"]
set sdc_file [need_file [need_env CHECK_SDC] "constraints"]
set vcd_file [need_file [need_env CHECK_VCD] "activity dump"]
set scope [need_env CHECK_VCD_SCOPE]
set windows [list idle [need_env CHECK_IDLE_WINDOW] full [need_env CHECK_FULL_WINDOW]]

# LOAD
set copies [load_flat $top_module $top_netlist $slice_module $slice_netlist $top_spef $slice_spef $sdc_file $corner]
check_item "$corner corner, [llength $copies] copies of $slice_module, activity from $vcd_file (scope $scope)"

# POWER PER WINDOW
# Standard-cell power is the total less the macro and pad groups of report_power.
proc group_total {report group} {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq $group && [llength $words] >= 5 && [string is double -strict [lindex $words 4]]} {
      return [lindex $words 4]
    }
  }
  check_abort "no $group row in $report"
}

foreach {window span} $windows {
  lassign $span begin end
  if {![string is wideinteger -strict $begin] || ![string is wideinteger -strict $end] || $end <= $begin} {
    check_abort "window $window is not a span of dump time steps: $span"
  }
  if {[catch {
    read_vcd -scope $scope -begin_time $begin -end_time $end $vcd_file
  } error]} {
    check_abort "activity of window $window: $error"
  }
  set annotation $out_dir/$window.annotation.rpt
  report_activity_annotation > $annotation
  set handle [open $annotation]
  set annotated 0
  set unannotated 0
  foreach line [split [read $handle] "\n"] {
    regexp {^vcd\s+(\d+)} $line -> annotated
    regexp {^unannotated\s+(\d+)} $line -> unannotated
  }
  close $handle
  set share [expr {$annotated + $unannotated > 0 ? 100.0 * $annotated / ($annotated + $unannotated) : 0}]
  check_item [format "%s window: %.1f%% of pins annotated from the dump (%d of %d)" \
    $window $share $annotated [expr {$annotated + $unannotated}]] [expr {$share >= $annotation_floor_pct}]

  set report $out_dir/$window.power.rpt
  report_power -digits 6 > $report
  set total [group_total $report Total]
  set macro [group_total $report Macro]
  set pad [group_total $report Pad]
  set cells($window) [expr {$total - $macro - $pad}]
  check_item [format "%s window: standard cells %.4f mW (total %.4f, macros %.4f), steps %s to %s, report %s" \
    $window [expr {1e3 * $cells($window)}] [expr {1e3 * $total}] [expr {1e3 * $macro}] $begin $end $report]
}

# RATIO
if {$cells(full) <= 0} {
  check_abort "full-load standard-cell power is not positive"
}
set ratio [expr {100.0 * $cells(idle) / $cells(full)}]
check_item [format "idle to full standard-cell power %.1f%%, limit %.0f%%" $ratio $ratio_limit_pct] \
  [expr {$ratio <= $ratio_limit_pct}]

check_finish
