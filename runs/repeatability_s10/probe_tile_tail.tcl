# ============================================================================
# probe_tile_tail.tcl : the tile's last placement steps
# ============================================================================

source flow/scripts/setup.tcl
read_db $::env(IN_DB)
read_timing
set_repair_cells
set_parasitics
read_sdc constraints/$level.flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set slvt [get_lib_cells */*_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization [expr {100 * $utilization_max}]
write_db $::env(OUT_DB).rt.odb
repair_design
detailed_placement -max_displacement $max_displacement
write_db $::env(OUT_DB)
