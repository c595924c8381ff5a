# ============================================================================
# image.tcl : picture of a placed level
# ============================================================================

set level $::env(FLOW_LEVEL)
read_db build/$level/4_place.odb

# save_image fails here unless something is printed after read_db.
puts "picture of [[ord::get_db_block] getName]"
set units [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
set microns_per_pixel [expr {[lindex $area 2] / 1600}]

gui::fit
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution $microns_per_pixel [file normalize runs/${level}_place.png]
