# ============================================================================
# image.tcl : picture of a placed or routed level
# ============================================================================

# FLOW_IMAGE_DB and FLOW_IMAGE name the database and the picture, by
# default the placed level's.
set level $::env(FLOW_LEVEL)
set database [expr {[info exists ::env(FLOW_IMAGE_DB)] ? $::env(FLOW_IMAGE_DB) : "build/$level/4_place.odb"}]
set picture  [expr {[info exists ::env(FLOW_IMAGE)] ? $::env(FLOW_IMAGE) : "runs/${level}_place.png"}]
read_db $database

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
if {[info exists ::env(FLOW_IMAGE_DB)]} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
}
save_image -area $area -resolution $microns_per_pixel [file normalize $picture]
