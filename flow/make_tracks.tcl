# The cells' pins lie on a 0.48 x 0.42 um grid from each cell origin, so the
# lower tracks use that grid from the first row's origin.
set origin [[lindex [[ord::get_db_block] getRows] 0] getOrigin]
set x_offset [ord::dbu_to_microns [expr { [lindex $origin 0] % [ord::microns_to_dbu 0.48] }]]
set y_offset [ord::dbu_to_microns [expr { [lindex $origin 1] % [ord::microns_to_dbu 0.42] }]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
