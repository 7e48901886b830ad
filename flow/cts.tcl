source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/place.tcl
source $flow_dir/$level/cts_settings.tcl
source $::env(TOOL_HOOKS)/clock_tree.tcl

# DESIGN
# The database carries its own LEF. The setup's Liberty reader loads one corner without
# naming it, so each pass hands read_liberty the corner it fills.
define_corners slow fast
rename read_liberty read_liberty_of_corner
foreach corner {slow fast} {
  proc read_liberty {file} "read_liberty_of_corner -corner $corner \$file"
  read_timing $corner
}
rename read_liberty {}
rename read_liberty_of_corner read_liberty

read_db $build_dir/2_place.odb
read_sdc $sdc_file
set_parasitics
if {[llength $signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_repair_cells
set_routing_layers -signal $signal_layers -clock $tree_layers

# CLOCK TREE
# Clock wires are estimated at the resistance of the tree's lowest layer, not at the
# platform's average clock wire.
set_wire_rc -clock -layer [lindex [split $tree_layers -] 0]
source $flow_dir/$level/cts_tree.tcl

# PORT BUDGETS
# Port delays count from the registers' mean clock arrival, which only now exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_stage 3_1_tree

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
write_stage 3_cts

# REPORTS
estimate_parasitics -placement
report_cts -out_file $report_dir/3_cts_tree.rpt
report_design_area > $report_dir/3_cts_area.rpt
report_cell_usage -file $report_dir/3_cts_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/3_cts_limits.rpt

set clock_report $report_dir/3_cts_clocks.rpt
file delete $clock_report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -setup -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -hold -scenes $corner -digits 1 >> $clock_report
}

set timing_report $report_dir/3_cts_timing.rpt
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
