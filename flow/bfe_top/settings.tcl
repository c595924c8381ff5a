# ============================================================================
# settings.tcl : floorplan and placement settings for bfe_top
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization       0.52      ;# cells, SRAMs and tiles over core
set utilization_max   0.60
set aspect            1.10      ;# core width over height
set core_margin       4.32      ;# die edge to core, on the SRAM pin grid
set x_grid            0.432     ;# common step of sites and M5 tracks
set y_grid            2.16      ;# common step of rows and M4 tracks
set row_height        0.27

# ----------------------------------------------------------------------------
# Tile array and south strip
# ----------------------------------------------------------------------------
set tile_master       bfe_tile
set tile_columns      4
set tile_rows         3
set tile_channel      10.0      ;# plain channel between tiles
set tile_channel_max  12.0
set strip_height      150.0     ;# nominal, the outline decides
set sram_pair_centres {0.3 0.7} ;# H pair and report pair, in core widths
set sram_gap          40.0      ;# between SRAMs that face each other
set macro_halo        2.0

# Each SRAM is found by master and by the hierarchy of its wrapper.
set srams {
    h_bank0  fakeram_256x128  u_h_store*u_bank0*  MY
    h_bank1  fakeram_256x128  u_h_store*u_bank1*  R0
    v_store  fakeram_256x128  u_v_store*          MY
    sv_store fakeram7_128x64  u_sv_store*         R0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set south_layer       M5
set side_layer        M6
set pin_depth         0.192

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.018

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer   M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains       5
set scan_enable       scan_en

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set max_wire_length   150.0     ;# repair splits longer wires, 0 for none
set max_displacement  {2000 400} ;# sites and rows, out of the port bands
set place_density     0.60
set port_band         8.0       ;# pass-through stages' bands at the strip ends
