# ============================================================================
# canonicalize.tcl : top synthesis hook after the RTL is read
# ============================================================================

# slang hands the tile's module-level genvar to each black-box instance as a
# parameter, which the netlist readers of OpenROAD and OpenSTA refuse.
setparam -unset k t:bfe_tile
