# ============================================================================
# tile_cts_mirror.tcl : cell mirroring and tree reports of bfe_tile
# ============================================================================

# optimize_mirroring runs in a session of its own from the repaired tree's
# saved database, for the reason given in place_mirror.tcl.
source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
set corners {SS FF}
read_db $build/5_cts_legal.odb
read_corners $corners
set_parasitics
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

optimize_mirroring
check_placement

write_stage 5_cts
estimate_parasitics -placement
report_stage 5_cts $corners
