# ============================================================================
# bfe_tile_regions.tcl : port registers along the south edge
# ============================================================================

# Every data and control port is registered beside its pin, so the top sees
# a short pin and the tile's view has only register arcs. The clock and the
# test ports are not registered.
set core [[ord::get_db_block] getCoreArea]
set ports [lmap name [port_names *] {
    expr {[regexp {^(clk|scan_en|test_mode|scan_in|scan_out)} $name] ? [continue] : $name}
}]
port_region port_registers [port_registers $ports] \
    [microns [$core xMin]] [microns [$core yMin]] \
    [microns [$core xMax]] [expr {[microns [$core yMin]] + $port_band}]

# After global placement each register is moved next to its own pin.
proc move_port_registers {} {
    global ports
    move_to_pins $ports
}
