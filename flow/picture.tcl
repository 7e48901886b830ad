source [file join [file dirname [info script]] setup.tcl]

set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set def_file [lindex [glob -nocomplain $build_dir/\[0-9\]_$stage.def] 0]
if {$def_file eq ""} {
  error "picture: no DEF of stage $stage in $build_dir"
}

# DESIGN
read_physical
read_def $def_file

# PICTURE
# About 2000 pixels along the longer side of the die, but never under two pixels a row,
# below which the viewer leaves out the cells.
set die [[ord::get_db_block] getDieArea]
set longer [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
set resolution [expr {min($longer / 2000.0, 0.12)}]
file mkdir $build_dir/pictures
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/pictures/$stage.png
