# ============================================================================
# probe_stitch.tcl : moves and chains, then mirroring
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
move_port_registers
source flow/scripts/${level}_chains.tcl
optimize_mirroring
write_db $::env(OUT_DB)
