# ============================================================================
# bfe_top_regions.tcl : pass-through stages at the strip ends
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set x0 [microns [$core xMin]]
set x1 [microns [$core xMax]]
set y0 [microns [$core yMin]]
set y1 [expr {$y0 + $strip_height}]

# The first pass-through stage sits by pt_in on the west edge and the second
# by pt_out on the east edge, so each port path is short and the stage to
# stage path crosses the strip in one cycle.
port_region pass_west [port_registers [port_names pt_in*]]  $x0 $y0 [expr {$x0 + $port_band}] $y1
port_region pass_east [port_registers [port_names pt_out*]] [expr {$x1 - $port_band}] $y0 $x1 $y1

# After global placement each port register is moved next to its own pin.
# The H and report ports are left where placement puts their registers,
# since their inputs feed logic before any register.
proc move_port_registers {} {
    move_to_pins [port_names pt_*]
}
