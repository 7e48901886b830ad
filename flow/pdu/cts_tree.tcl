# PLANNED TRUNK
source $flow_dir/trunk/measure.tcl
source $flow_dir/trunk/ways.tcl
source $flow_dir/trunk/root.tcl
source $flow_dir/trunk/branches.tcl
source $flow_dir/trunk/srams.tcl
report_trunk $report_dir/3_cts_trunk_trees.rpt
source $flow_dir/trunk/balance.tcl
end_trunk_routes

# Repairs must not resize or remove the trunk's own cells, nor buffer its wires. Repair at
# global route took the planned chains for long data wires and put up to twelve buffers into
# a relay's branch, which then came 440 ps late.
set_dont_touch [get_cells trunk_*]
set_dont_touch [get_nets -of_objects [get_cells trunk_*]]

estimate_parasitics -global_routing
foreach region [gate_regions] {
  set latency [late_arrival [[regional_gate $region] findITerm CLK]]
  if {$latency > $gate_latency_limit} {
    error "trunk: gate of region $region clocked [format %.1f $latency] ps after the port"
  }
}
report_trunk $report_dir/3_cts_trunk_built.rpt
