source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/sram_column.tcl
source $flow_dir/$level/place.tcl

# DESIGN
# The database carries its own LEF, so only the timing views are read beside it.
read_timing slow
read_db $build_dir/1_floorplan.odb
read_sdc $sdc_file
set_parasitics
if {[llength $signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_repair_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# REGIONS
# The scan swap of the floorplan stage replaces every flop, and the new flops belong to
# no region. Each region that carries the pattern of its cells' names takes them back.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set property [odb::dbStringProperty_find $region pattern]
  if {$property eq "NULL"} {
    continue
  }
  set pattern [$property getValue]
  set group [$block findGroup [$region getName]]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr count
    }
  }
  puts "$level: $count flops back in region [$region getName]"
}

# A level may repair setup at placement.
foreach {name default} {repair_setup 0 repair_legal 0 buffer_inputs 0 scan_order serpentine} {
  if {![info exists $name]} {
    set $name $default
  }
}

# LONG WIRES
# A level may drive some long wires itself before placement. Those wires stay out of
# every repair, here and in later stages.
if {[file exists $flow_dir/$level/crossings.tcl]} {
  source $flow_dir/$level/crossings.tcl
}

# FIRST GLOBAL PLACEMENT
# Where pins were placed before the logic had a place, a quick placement without them
# shows where each port's logic wants to be, and the pins are placed again from it.
if {$replace_pins} {
  global_placement -skip_io -density $place_density
  source $flow_dir/$level/pins.tcl
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow $keep_placement_repairs

# SCAN STITCH
stitch_scan_chains $scan_chains $scan_max_length $scan_band $synchronizer_heads \
  $report_dir/2_scan_chains.rpt $scan_order

# PORT BUFFERS
# A level may buffer its ports here, once stitching has connected the scan ports, and the
# nets of ports that its constraints hold constant, which repair leaves alone.
if {[file exists $flow_dir/$level/port_buffers.tcl]} {
  source $flow_dir/$level/port_buffers.tcl
}

# REPAIR
estimate_parasitics -placement
if {$buffer_outputs} {
  buffer_ports -outputs
}

# A level may buffer its inputs as well. buffer_ports passes over inputs under case
# analysis, so the level names those, and each gets a buffer of its own.
if {$buffer_inputs} {
  buffer_ports -inputs
  foreach name $case_inputs {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    insert_buffer -buffer_cell $input_buffer -net [get_nets [$net getName]] \
      -buffer_name input_$name -net_name input_$name
  }
}
repair_design
if {$repair_setup} {
  estimate_parasitics -placement
  source $::env(TOOL_HOOKS)/placement_repair.tcl
  repair_timing -setup
}

# DETAILED PLACEMENT
# A level may prepare its own cells for the legalizer.
if {[file exists $flow_dir/$level/legalize.tcl]} {
  source $flow_dir/$level/legalize.tcl
}
detailed_placement

# SECOND REPAIR
# A level may repair setup once more from the legal places. The legalizer moves buffers
# that the first pass put over a hard block up to some 200 um, to the nearest free rows,
# and only a pass after it sees the detours that this leaves.
if {$repair_legal} {
  estimate_parasitics -placement
  repair_timing -setup
  if {[file exists $flow_dir/$level/legalize.tcl]} {
    source $flow_dir/$level/legalize.tcl
  }
  detailed_placement
}
check_placement -verbose
write_stage 2_place

# REPORTS
estimate_parasitics -placement
report_design_area > $report_dir/2_place_area.rpt
report_cell_usage > $report_dir/2_place_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/2_place_limits.rpt
report_tns > $report_dir/2_place_timing.rpt
report_wns >> $report_dir/2_place_timing.rpt
report_worst_slack -min >> $report_dir/2_place_timing.rpt
report_checks -path_delay max -group_path_count 1 -format end >> $report_dir/2_place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report_dir/2_place_timing.rpt
report_checks -path_delay min -group_path_count 1 >> $report_dir/2_place_timing.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/2_place_endpoints.rpt

# CONGESTION
# A global route shows the overflow. Its wires are not saved with the stage.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/2_place_congestion.rpt
