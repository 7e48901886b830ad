source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/place.tcl
source $flow_dir/$level/cts_settings.tcl
source $::env(TOOL_HOOKS)/clock_tree.tcl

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

read_db $build_dir/2_place.odb
read_sdc -mode func $sdc_file
set_parasitics
if {[llength $signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_repair_cells
set_routing_layers -signal $signal_layers -clock $tree_layers

# FAST LEAF GATES
# A level may name ports whose late inputs enable leaf clock gates. Those gates take the
# SLVT cell of the same size, whose enable setup is some 20 ps shorter at the slow corner,
# before the tree is built around them.
if {[info exists fast_gate_ports] && [llength $fast_gate_ports]} {
  set block [ord::get_db_block]
  set swapped {}
  foreach port $fast_gate_ports {
    foreach path [sta::find_timing_paths -from [get_ports $port] -path_delay max \
        -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_full_name [$path pin]]
      if {![string match */ENA $pin]} {
        continue
      }
      set gate [$block findInst [file dirname $pin]]
      regsub {_(R|L)$} [[$gate getMaster] getName] {_SL} fast_name
      set fast_master [[ord::get_db] findMaster $fast_name]
      if {$fast_master eq "NULL"} {
        error "cts: no SLVT cell $fast_name for [$gate getName]"
      }
      $gate swapMaster $fast_master
      dict set swapped [$gate getName] 1
    }
  }
  if {![dict size $swapped]} {
    error "cts: no clock gate behind [join $fast_gate_ports {, }]"
  }
  puts "$level: [dict size $swapped] clock gates behind [join $fast_gate_ports {, }] made SLVT"
  set fast_gates [dict keys $swapped]
}

# CLOCK TREE
# Clock wires are estimated at the resistance of the tree's lowest layer, not at the
# platform's average clock wire.
set_wire_rc -clock -layer [lindex [split $tree_layers -] 0]
source $flow_dir/$level/cts_tree.tcl

# USEFUL SKEW
# A level may clock some registers late, through a chain of buffers between the leaf net
# and their clock pins, where paths into them miss and the paths out of them have room.
proc delay_clock_pins {pins stages name cell} {
  for {set stage 1} {$stage <= $stages} {incr stage} {
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${name}_$stage \
      -net_name ${name}_net_$stage
  }
}

if {[file exists $flow_dir/$level/cts_skew.tcl]} {
  source $flow_dir/$level/cts_skew.tcl

  # Registers by the name of the RTL register, without bit and cell suffix.
  set register_bits {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      regsub {(\\\[|\$).*$} [$inst getName] {} register
      dict lappend register_bits $register $inst
    }
  }

  # Clock pins grouped by leaf net and stage count.
  set late_pins {}
  foreach {register stages} $late_registers {
    if {![dict exists $register_bits $register]} {
      error "cts: register $register for useful skew not found"
    }
    foreach inst [dict get $register_bits $register] {
      set clock_pin [$inst findITerm CLK]
      dict lappend late_pins [list [[$clock_pin getNet] getName] $stages] \
        [string map {\\ {}} [$inst getName]]/CLK
    }
  }

  set count 0
  dict for {key names} $late_pins {
    lassign $key net stages
    set pins [get_pins $names]
    if {[llength $pins] != [llength $names]} {
      error "cts: [llength $names] clock pins on $net for useful skew, [llength $pins] found"
    }
    delay_clock_pins $pins $stages skew_[incr count] $skew_buffer
  }
  puts "$level: [dict size $late_pins] leaf nets clocked late for useful skew"

  # Clock gates whose enables come from a late port may be clocked late as well, together with
  # the registers behind them.
  if {[info exists late_fast_gates] && $late_fast_gates > 0} {
    foreach gate $fast_gates {
      delay_clock_pins [get_pins [string map {\\ {}} $gate]/CLK] $late_fast_gates skew_[incr count] $skew_buffer
    }
    puts "$level: [llength $fast_gates] clock gates behind late ports clocked $late_fast_gates stage late"
  }

  # A register behind an input port is clocked at the clock's mean arrival, from which the port's
  # budget counts, wherever the tree put its leaf. One stage at a time goes in front of each of
  # its leaf nets until the register reads within half a stage of that mean.
  if {[info exists mean_registers] && [llength $mean_registers]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set clock_pins [all_registers -clock core_clk -clock_pins]
    set goal [expr {[tcl::mathop::+ {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]] \
      / [llength $clock_pins]}]
    foreach register $mean_registers {
      if {![dict exists $register_bits $register]} {
        error "cts: register $register for the mean arrival not found"
      }
      set leaf_pins {}
      foreach inst [dict get $register_bits $register] {
        dict lappend leaf_pins [[[$inst findITerm CLK] getNet] getName] \
          [get_pins [string map {\\ {}} [$inst getName]]/CLK]
      }
      dict for {net pins} $leaf_pins {
        set stages 0
        while {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] < \
          $goal - 0.5 * $skew_stage && $stages < $skew_stages_most} {
          delay_clock_pins $pins 1 skew_[incr count] $skew_buffer
          estimate_parasitics -placement
          incr stages
        }
        puts [format "%s: %s on %s, %d stages, %.1f ps against a mean of %.1f ps" $level $register \
          $net $stages [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] $goal]
      }
    }
  }
}

# PORT BUDGETS
# Port delays count from the registers' mean clock arrival, which only now exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]
if {[info exists shift_scenes] && $shift_scenes} {
  add_shift_scenes
}
write_stage 3_1_tree

# REPAIR
estimate_parasitics -placement
if {[info exists close_reachable]} {
  source $::env(TOOL_HOOKS)/timing_repair.tcl
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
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
if {[info exists shift_scenes] && $shift_scenes} {
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes shift_$corner -group_path_count 5 \
      -format full_clock_expanded >> $timing_report
  }
}
