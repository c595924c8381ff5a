# ============================================================================
# tile_grt.tcl : global route and routed timing of bfe_tile
# ============================================================================

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
source flow/scripts/hold_recovery.tcl
set corners {SS FF}
read_db $build/5_cts.odb
read_corners $corners
set_repair_cells
set_parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Capacity kept back on each layer. The router loads M2 most, and with half
# of M2 kept back its demand filled what was left and would not clear. M4
# and M5 stay lightly used, so they keep back less.
foreach {layer adjustment} {
    M2  0.25
    M3  0.25
    M4  0.15
    M5  0.15
} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/6_grt.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Each repair is legalized between an incremental start and end of the
# router, so that only the nets of moved cells are routed again.
proc legalize_routed {} {
    global max_displacement
    global_route -start_incremental
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental
}

estimate_parasitics -global_routing
repair_design
legalize_routed

# The margin of the tree stage, for the routing (tile_cts.tcl). In build C
# a margin here alone reached +12.2 ps but ended at -36.7 ps, while the
# enables from ld_valid_q could not yet be repaired to their limit.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20.0 -repair_tns 100 -max_utilization [expr {100 * $utilization_max}]

# Hold buffers of the tree stage that the routed estimates no longer need
global_route -start_incremental
recover_hold 10.0 $corners
global_route -end_incremental
estimate_parasitics -global_routing
repair_hold 10.0 -max_utilization [expr {100 * $utilization_max}]
legalize_routed

# Timing repair and its legalization leave some nets over the slew limit
# again, as after placement.
estimate_parasitics -global_routing
repair_design
legalize_routed
check_placement

# ----------------------------------------------------------------------------
# Timing on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_stage 6_grt
report_stage 6_grt $corners
