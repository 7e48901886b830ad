# ENVIRONMENT
set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}

# Trial runs may point at another netlist or constraint file.
set netlist $build_dir/synth/synth.v
if {[info exists ::env(NETLIST)]} {
  set netlist [file normalize $::env(NETLIST)]
}
set sdc_file $project_dir/constraints/$level.func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file [file normalize $::env(SDC_FILE)]
}

set report_dir $build_dir/reports
file mkdir $report_dir

# KIT
set vt_flavors {R L SL}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_2048x39}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set slice_views $project_dir/build/pdu_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views [file normalize $::env(SLICE_VIEWS)]
}

proc read_physical {} {
  global platform_dir vt_flavors sram_masters level slice_views
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  if {$level eq "pdu"} {
    read_lef $slice_views/pdu_slice.lef
  }
}

# Corner names follow the Liberty file names: SS for slow, FF for fast.
# With a scene name, the files go to that scene of a session that defines several.
proc read_timing {corner {scene ""}} {
  global platform_dir vt_flavors sram_masters level slice_views
  set into [expr {$scene eq "" ? {} : [list -corner $scene]}]
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set lib_dir $platform_dir/lib/NLDM
  foreach flavor $vt_flavors {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$into $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }

  # The SRAMs come with a typical view only, derated in the constraints.
  foreach master $sram_masters {
    read_liberty {*}$into $lib_dir/$master.lib
  }
  if {$level eq "pdu"} {
    read_liberty {*}$into $slice_views/pdu_slice_$corner.lib
  }
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Repairs keep to cells that route well and leave the scan flops and clock gates alone. A level
# may keep weak buffers out of its repairs (weak_buffers in its placement settings) and give
# hold repair delay cells of its own (hold_cells in its clock tree settings), which no other
# repair takes: slew repair once strung them along a long top wire at 200 ps of slew each.
proc set_repair_cells {} {
  global weak_buffers
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_SL}
  if {[info exists weak_buffers] && [llength $weak_buffers]} {
    set_dont_use $weak_buffers
  }
}

proc repair_hold {args} {
  global hold_cells
  if {[info exists hold_cells]} {
    unset_dont_use [get_lib_cells $hold_cells]
  }
  repair_timing -hold {*}$args
  if {[info exists hold_cells]} {
    set_dont_use [get_lib_cells $hold_cells]
  }
}

# A level may keep repair on routes from buffering against crosstalk, which none of its limits
# asks for (crosstalk_repair in its route settings). The database keeps the setting.
proc set_crosstalk_repair {} {
  global crosstalk_repair
  if {[info exists crosstalk_repair] && !$crosstalk_repair} {
    source $::env(TOOL_HOOKS)/crosstalk_repair.tcl
  }
}

# Shift mode as scenes of their own beside the functional ones, so that hold repair also
# covers the paths that only the shift constraints time: the scan inputs into the chains,
# and rx_clk registers into core_clk registers once both clock ports carry the scan clock.
# It needs the clock tree, and leaves the functional mode the mode of commands.
proc add_shift_scenes {} {
  global project_dir level corner_libraries shift_scenes_added
  set_mode shift
  dict for {corner libraries} $corner_libraries {
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  read_sdc $project_dir/constraints/$level.shift.sdc
  set_propagated_clock [all_clocks]
  set_mode func
  set shift_scenes_added 1
}

# PORT REFERENCE
# Port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read. A stage reads them again once its wires are known, so that its
# repairs time the ports from the register that sign-off picks on the final wires.
proc read_port_budgets {} {
  global sdc_file project_dir level shift_scenes_added
  read_sdc -mode func $sdc_file
  set_propagated_clock [all_clocks]
  if {[info exists shift_scenes_added]} {
    set_mode shift
    read_sdc $project_dir/constraints/$level.shift.sdc
    set_propagated_clock [all_clocks]
    set_mode func
  }
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
}
