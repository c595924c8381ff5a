# ============================================================================
# probe_after_chains.tcl : placement steps after scan chains
# ============================================================================

source flow/scripts/setup.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/port_regions.tcl
read_db $::env(IN_DB)
read_timing
set_repair_cells
set_parasitics
read_sdc constraints/$level.flow.sdc
source flow/scripts/bfe_top_latency.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
proc move_port_registers {} { move_to_pins [port_names pt_*] }
estimate_parasitics -placement
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_design
detailed_placement -max_displacement $max_displacement
write_db $::env(OUT_DB).s06.odb
unset_dont_use $slvt
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization [expr {100 * $utilization_max}]
repair_design
detailed_placement -max_displacement $max_displacement
write_db $::env(OUT_DB).s09.odb
optimize_mirroring
write_db $::env(OUT_DB)
