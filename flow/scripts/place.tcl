# ============================================================================
# place.tcl : placement, scan stitching and repair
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
if {$level eq "bfe_top"} {
    # Output ports of the top drive 10 fF beyond the pin, more than a
    # register's QN can take within the slew limit.
    buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
} else {
    source flow/scripts/${level}_regions.tcl
}
global_placement -skip_io -density $place_density -timing_driven -routability_driven

# The top's pass-through regions are made only now. Their registers are
# moved to their pins after global placement in any case, and as regions of
# their own in it they converge near iteration 220, where the HPWL rises by
# 13%. On the netlist of ad3cbec that tripped the placer's divergence check,
# which went back to a snapshot at an overflow of 0.245.
if {$level eq "bfe_top"} {
    source flow/scripts/${level}_regions.tcl
}
move_port_registers

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------
source flow/scripts/${level}_chains.tcl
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
detailed_placement -max_displacement $max_displacement
write_stage 4_2_repair

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
unset_dont_use $slvt
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization [expr {100 * $utilization_max}]

# Legalizing after timing repair moves buffers into channels, and some of
# their nets break the slew limit again.
repair_design
detailed_placement -max_displacement $max_displacement
write_stage 4_3_legal
