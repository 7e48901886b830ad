source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with two loaded, the fast view would take the slow clock to output.
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# STAGE
# The views come from the stage named in VIEWS_STAGE, else from the last stage that the
# level has reached.
set stages {5_final 4_route 3_cts 2_place}
if {[info exists ::env(VIEWS_STAGE)]} {
  set stages [list $::env(VIEWS_STAGE)]
}
set stage ""
foreach name $stages {
  if {[file exists $build_dir/$name.odb]} {
    set stage $name
    break
  }
}
if {$stage eq ""} {
  error "views: no database of stage [join $stages { or }] in $build_dir"
}
puts "views: $corner corner from $stage"

# CONSTRAINTS
# The view is written without the driving cells of the ports, which would otherwise count
# into every arc of the model. The top gives the real drivers.
set view_sdc $views_dir/$level.views.sdc
set source [open $sdc_file r]
set target [open $view_sdc w]
set skipping 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set skipping 1
  }
  if {!$skipping} {
    puts $target $line
  }
  if {$skipping && ![regexp {\\$} $line]} {
    set skipping 0
  }
}
close $source
close $target

# DESIGN
read_timing $corner
read_db $build_dir/$stage.odb
set clock_tree [expr {$stage ni {1_floorplan 2_place}}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed stage is timed on its extracted wires: those of its own SPEF where the stage
# wrote one, else a fresh extraction. Earlier stages take the placement estimate.
set_parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $views_dir/$level.$corner.spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
