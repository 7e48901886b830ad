# REPORT
set ::check_failures 0

proc check_item {text {ok 1}} {
  if {$ok} {
    puts "CHECK $text"
  } else {
    puts "CHECK FAIL $text"
    incr ::check_failures
  }
}

proc check_finish {} {
  if {$::check_failures == 0} {
    puts "CHECK PASS"
    exit 0
  }
  puts "CHECK FAIL"
  exit 1
}

proc check_abort {text} {
  puts "CHECK FAIL cannot run: $text"
  puts "CHECK FAIL"
  exit 2
}

proc need_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  check_abort "environment variable $name is not set"
}

proc need_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    check_abort "$what $path is missing or empty"
  }
  return $path
}

# KIT
set platform_dir [need_env FLOW_HOME /opt/orfs/flow]/platforms/asap7
set vt_flavors {R L SL}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_2048x39}
set slice_views [need_env CHECK_SLICE_VIEWS [file normalize [file dirname [info script]]/../../build/pdu_slice/views]]

proc read_physical {level} {
  global platform_dir vt_flavors sram_masters slice_views
  read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef "technology LEF"]
  foreach flavor $vt_flavors {
    read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef "cell LEF"]
  }
  foreach master $sram_masters {
    read_lef [need_file $platform_dir/lef/$master.lef "SRAM LEF"]
  }
  if {$level eq "pdu"} {
    read_lef [need_file $slice_views/pdu_slice.lef "slice LEF"]
  }
}

# Corner names follow the kit's Liberty names: slow is SS, fast FF, typical TT.
proc liberty_files {corner level} {
  global platform_dir vt_flavors sram_masters slice_views
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach flavor $vt_flavors {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files [need_file $lib_dir/asap7sc7p5t_[format $group $vt $tag] "cell Liberty"]
    }
  }
  foreach master $sram_masters {
    lappend files [need_file $lib_dir/$master.lib "SRAM Liberty"]
  }
  if {$level eq "pdu"} {
    lappend files [need_file $slice_views/pdu_slice_$corner.lib "slice Liberty"]
  }
  return $files
}

proc read_timing {corner level} {
  foreach file [liberty_files $corner $level] {
    read_liberty $file
  }
}

proc load_layout {level def_file corner} {
  read_physical $level
  read_timing $corner $level
  read_def [need_file $def_file "layout DEF"]
}

# Estimates stand in until a SPEF of the layout exists.
proc load_parasitics {spef_file} {
  global platform_dir
  if {$spef_file ne ""} {
    read_spef [need_file $spef_file "SPEF"]
    return "SPEF $spef_file"
  }
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  return "placement estimates"
}

# Both levels linked into one design, each copy of the slice with its own parasitics. Returns the
# slice instances.
proc load_flat {top_module top_netlist slice_module slice_netlist top_spef slice_spef sdc_file corner} {
  # SLICE COPIES
  set handle [open $top_netlist]
  set text [read $handle]
  close $handle
  set copies {}
  foreach {match name} [regexp -all -inline -line "^\\s*$slice_module\\s+(\\S+)\\s*\\(" $text] {
    lappend copies [string trimleft $name "\\"]
  }
  if {[llength $copies] == 0} {
    check_abort "no instance of $slice_module in $top_netlist"
  }

  if {[catch {
    read_physical flat
    read_timing $corner flat
    read_verilog $top_netlist
    read_verilog $slice_netlist
    link_design -hier $top_module
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $top_spef
    foreach copy $copies {
      read_spef -path $copy $slice_spef
    }
  } error]} {
    check_abort $error
  }
  return $copies
}
