source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/place.tcl
source $flow_dir/$level/cts_settings.tcl
source $flow_dir/$level/route_settings.tcl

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

read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]
if {[info exists shift_scenes] && $shift_scenes} {
  add_shift_scenes
}
set_parasitics
if {[llength $signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_repair_cells
set_crosstalk_repair
set_routing_layers -signal $signal_layers -clock $tree_layers

# GLOBAL ROUTE
foreach {layers share} $capacity_cuts {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $report_dir/4_route_congestion.rpt
estimate_parasitics -global_routing
read_port_budgets

# REPAIR
# Repairs run inside an incremental session, so that only the nets they touch are
# routed again.
global_route -start_incremental
if {[info exists close_reachable]} {
  source $::env(TOOL_HOOKS)/timing_repair.tcl
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/4_route_congestion_repaired.rpt
estimate_parasitics -global_routing
write_stage 4_1_global

# GLOBAL ROUTE REPORTS
set timing_report $report_dir/4_1_global_timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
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
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/4_1_global_limits.rpt
if {$level eq "pdu"} {
  source $flow_dir/trunk/measure.tcl
  report_trunk $report_dir/4_1_global_trunk.rpt
}

# Detailed routing takes most of the stage and moves setup little, so it starts only once
# setup is nearly met at global route.
set setup_slack [sta::worst_slack -max]
if {$setup_slack < $detail_route_least_slack} {
  error "route: setup slack [format %.1f $setup_slack] ps at global route, below\
    $detail_route_least_slack ps; detailed routing not started"
}

# DETAILED ROUTE
# The router's result changes with its thread count, so it runs on a fixed count of its
# own (ROUTE_THREADS), apart from the other steps.
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/4_route_drc.rpt -droute_end_iter $detail_route_iterations
write_stage 4_route
