# ============================================================================
# place_mirror.tcl : cell mirroring and placed reports
# ============================================================================

# optimize_mirroring runs in a session of its own, from the saved legal
# placement. Run at the end of the placement session, it mirrored a
# different set of the top's edge cells in each build from equal input;
# from a freshly read database it gives the same result every time.
source flow/scripts/setup.tcl
source flow/scripts/port_regions.tcl
read_db $build/4_3_legal.odb
read_timing
set_parasitics
read_sdc constraints/$level.flow.sdc
if {$level eq "bfe_top"} {
    source flow/scripts/bfe_top_latency.tcl
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

optimize_mirroring
check_placement

write_stage 4_place
source flow/scripts/report.tcl
