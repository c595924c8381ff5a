# ============================================================================
# drt.tcl : detailed route and fill of either level
# ============================================================================
#
# Reads 6_grt.odb, whose global routes are kept in the database, and writes
# 7_drt.odb with the router's DRC report beside it.

source flow/scripts/setup.tcl
read_db $build/6_grt.odb
read_timing SS
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

if {![grt::have_routes]} {
    error "$build/6_grt.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers of each Vt, since their implant must match the neighbours'. They
# carry only the M1 rails, so they are placed ahead of routing. Decap cells
# are left out: their M1 shapes would narrow the router's pin access, and
# the static drop does not count them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_args [list \
    -output_drc $build/7_drt.drc.rpt \
    -output_maze $build/7_drt.maze.log \
    -drc_report_iter_step 5 \
    -verbose 1]
detailed_route {*}$route_args

# The kit has no antenna rules and no diode cell, so the check is kept for
# its report only.
check_antennas -report_file $build/7_drt.antenna.rpt

if {![design_is_routed]} {
    error "$level has unrouted nets after detailed route"
}
write_stage 7_drt
