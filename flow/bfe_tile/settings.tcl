# ============================================================================
# settings.tcl : floorplan and placement settings for bfe_tile
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization       0.50      ;# cells over core, from synthesized area
set utilization_max   0.68      ;# placed limit before routing is at risk
# Twelve tiles stand four wide and three high under a 1.1:1 top outline at
# 52%, with 10 um channels and 16 um insets, which asks for tiles about
# 145 x 107 um at the measured area.
set aspect            1.36      ;# core width over height
set core_margin       1.08      ;# die edge to core, 20 sites or 4 rows
set x_grid            0.432     ;# common step of sites and M5 tracks
set row_height        0.27

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer         M5
set pin_side          south
set pin_depth         0.192     ;# pin length into the die
set clock_pin         clk
set clock_pin_window  1.0       ;# allowed distance from the edge centre

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.018
set strap_layer       M5
set strap_width       0.12
set strap_spacing     0.072
set strap_pitch       4.32

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer   M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains       4
set scan_enable       scan_en

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set max_wire_length   0         ;# repair splits longer wires, 0 for none
set max_displacement  {500 100} ;# sites and rows, the stock reach
set place_density     0.62
set port_band         2.16      ;# port registers' band along the south edge
set macro_halo        0.0       ;# the tile holds no macros
