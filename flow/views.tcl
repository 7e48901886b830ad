source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with two loaded, the fast view would take the slow clock to output.
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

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
read_db $build_dir/2_place.odb
read_sdc $view_sdc
set_parasitics
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
