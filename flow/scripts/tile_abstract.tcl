# ============================================================================
# tile_abstract.tcl : placed estimate of the tile's LEF and timing views
# ============================================================================

source flow/scripts/setup.tcl
set corner $::env(FLOW_CORNER)
set estimate $build/abstract/clock_estimate.odb

# ----------------------------------------------------------------------------
# Clock tree estimate
# ----------------------------------------------------------------------------
# The placed tile has no clock tree, and its unbuffered clock net would put
# over a nanosecond of latency into the views. A stock tree built here, and
# kept only in the estimate database, gives them a realistic insertion delay.
if {$corner eq "SS"} {
    read_db $build/4_place.odb
    read_timing $corner
    set_repair_cells
    set_parasitics
    read_sdc constraints/bfe_tile.flow.sdc
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        -sink_clustering_enable
    detailed_placement
    write_db $estimate
} else {
    read_db $estimate
    read_timing $corner
    set_parasitics
    read_sdc constraints/bfe_tile.flow.sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One corner a session, since a session with several gives every view the
# slow clock-to-output. The top uses these views to place, not to sign off.
set name bfe_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name bfe_tile $build/abstract/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/bfe_tile.lef
}
report_clock_min_period
