# ============================================================================
# place_steps.tcl : place.tcl of 44d9a25, saving every step
# ============================================================================


source flow/scripts/setup.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/port_regions.tcl
read_db $build/3_scan.odb
read_timing
set_repair_cells
set_parasitics
read_sdc constraints/$level.flow.sdc
if {$level eq "bfe_top"} {
    source flow/scripts/bfe_top_latency.tcl
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
source flow/scripts/${level}_regions.tcl
if {$level eq "bfe_top"} {
    # Output ports of the top drive 10 fF beyond the pin, more than a
    # register's QN can take within the slew limit.
    buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
write_stage x_s01_buffer_ports
}
global_placement -skip_io -density $place_density -timing_driven -routability_driven
write_stage x_s02_gpl
move_port_registers
write_stage x_s03_move_port

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------
source flow/scripts/${level}_chains.tcl
write_stage x_s04_chains
write_stage 4_1_global

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Buffers stay LVT. SLVT is left for timing repair, to hold its share down.
estimate_parasitics -placement
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
if {$max_wire_length > 0} {
    repair_design -max_wire_length $max_wire_length
} else {
    repair_design
}
write_stage x_s05_repair_design
detailed_placement -max_displacement $max_displacement
write_stage 4_2_repair
write_stage x_s06_dpl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
unset_dont_use $slvt
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization [expr {100 * $utilization_max}]
write_stage x_s07_repair_timing

# Legalizing after timing repair moves buffers into channels, and some of
# their nets break the slew limit again.
repair_design
write_stage x_s08_repair_design2
detailed_placement -max_displacement $max_displacement
write_stage x_s09_dpl2
optimize_mirroring
write_stage x_s10_mirror
check_placement

write_stage 4_place

