# ROUTING TRACKS
# The technology file's own offsets miss the cells' pin grid, so every layer gets its
# tracks here (pitch and offset across, then along).
foreach {layer x_pitch x_offset y_pitch y_offset} {
  M1 0.036 0.009 0.036 0.009
  M3 0.036 0.009 0.036 0.009
  M4 0.036 0.009 0.048 0.012
  M5 0.048 0.012 0.048 0.012
  M6 0.048 0.012 0.064 0.016
  M7 0.064 0.016 0.064 0.016
  M8 0.080 0.116 0.080 0.116
  M9 0.080 0.116 0.080 0.116
} {
  make_tracks $layer -x_pitch $x_pitch -x_offset $x_offset -y_pitch $y_pitch -y_offset $y_offset
}

# M2 repeats with the 0.27 um rows: six tracks 36 nm apart from 45 nm, and one on the rail.
set row_height 0.27
for {set track 0} {$track < 6} {incr track} {
  make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch $row_height \
    -y_offset [expr {0.045 + 0.036 * $track}]
}
make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch $row_height -y_offset $row_height
