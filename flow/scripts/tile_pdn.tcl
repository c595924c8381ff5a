# ============================================================================
# tile_pdn.tcl : power grid of bfe_tile
# ============================================================================

source flow/scripts/setup.tcl
read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
# The M5 straps are the tile's supply pins. The top crosses them with M6.
define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]

add_pdn_connect -grid tile -layers [list M1 M2]
add_pdn_connect -grid tile -layers [list M2 $strap_layer]

pdngen
write_stage 3_pdn
