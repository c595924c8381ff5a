# ============================================================================
# runs/probes_s16/tile_cts_input_lead.tcl : tree stage with ld_data led
# ============================================================================
# Scratch trial of the tile's tree stage (flow/scripts/tile_cts.tcl of
# commit 80aedd7, unchanged but for the step marked below). PROBE_LEAD=1
# clocks the ld_data input registers one buffer early before the repairs;
# PROBE_LEAD=0 is the baseline. Run from a clone's root with FLOW_LEVEL=bfe_tile
# and FLOW_BUILD set to a scratch folder that holds 4_place.odb.

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/scan_reorder.tcl
source flow/scripts/enable_lead.tcl
set corners {SS FF}
read_db $build/4_place.odb
read_corners $corners
set_repair_cells
set_parasitics
read_sdc constraints/$level.flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, two and a half times what
# M4 and M5 have, so a stock tree is built deeper than the routed wires need.
set_wire_rc -clock -layer M5

# The root nets get no non-default rule, on which repair after the tree can
# stop (ODB-0445). Dummy loads are left out because the tree builder takes their cell from the
# FF libraries, which have no physical master in a two-corner session
# (CTS-0118).
set clock_buffer        BUFx12_ASAP7_75t_L
set clock_cluster_size  30
set clock_cluster_reach 60.0      ;# microns

# The tree builder moves each clock gate to the middle of its flops, up to
# 40 um from the decoder that drives its enable, and the enable then misses
# setup by a further 45 ps. The gates are held where placement put them.
set clock_gates [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $clock_gates {
    $inst setPlacementStatus FIRM
}
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list [list $clock_buffer] \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_reach \
    -apply_ndr none \
    -dont_use_dummy_load
foreach inst $clock_gates {
    $inst setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branch delay
# ----------------------------------------------------------------------------
# The tree builder balances the 32 gated branches of the register file
# against the free branch by its own estimate only. Buffers at the root of
# the gated branch move the gates and their flops later until the gated
# branch's median arrival at SS lies within half a buffer of gated_lag after
# the free branch's. Each gate is clocked some 150 ps before its registers,
# so its enable has that much less of the cycle than a path between
# registers, and these enables held the tile's setup in candidates A and D
# (runs/enable_lead_s13.rst). gated_lag gives them back one buffer; the
# register file's read paths, which had 75 ps to spare in A, give it up.
# The gated branch is the clock port's load from which a clock gate is
# reached; the free branch may start with the tree builder's delay buffers.
proc median_arrival {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set gated_pins {}
set free_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match {u_regfile/g_entry*} [get_full_name $pin]]} {
        lappend gated_pins $pin
    } else {
        lappend free_pins $pin
    }
}

proc reaches_clock_gate {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return 1
    }
    if {![string match BUF* $master]} {
        return 0
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            if {[reaches_clock_gate [$iterm getInst]]} {
                return 1
            }
        }
    }
    return 0
}

set clock_port_net [get_nets clk]
set gate_step 30.0
set gated_lag 25.0    ;# ps
for {set step 0} {$step < 6} {incr step} {
    set lag [expr {[median_arrival $free_pins] - [median_arrival $gated_pins]}]
    puts [format "gated branch %.1f ps ahead of the free branch" $lag]
    if {$lag + $gated_lag < $gate_step / 2} break
    set branch {}
    foreach pin [get_pins -of_objects $clock_port_net -filter "direction == input"] {
        if {[reaches_clock_gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
            lappend branch [get_full_name $pin]
        }
    }
    if {[llength $branch] == 0} {
        error "gated branch delay: no load of the clock port reaches a clock gate"
    }
    insert_buffer -buffer_cell $clock_buffer -load_pins $branch \
        -buffer_name clock_gate_delay_$step -net_name clock_gate_branch_$step
    estimate_parasitics -placement
    set gate_step [expr {$lag - ([median_arrival $free_pins] - [median_arrival $gated_pins])}]
}
detailed_placement -max_displacement $max_displacement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# Reading the SDC again with the tree marked as built refers the port delays
# to the mean register arrival.
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Launch registers of the register file's clock-gate enables, one buffer early
# ----------------------------------------------------------------------------
lead_enable_launchers

# ----------------------------------------------------------------------------
# Trial: ld_data input registers one buffer early
# ----------------------------------------------------------------------------
source runs/probes_s16/input_lead.tcl
report_input_registers {ld_data_q*} before
if {$::env(PROBE_LEAD)} {
    lead_input_registers {ld_data_q*}
}
report_input_registers {ld_data_q*} led

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------
reorder_scan_chains

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------
# The margin is for the routing: from global route to the routed tile,
# setup at SS fell by 12 to 24 ps in candidates A, D and F, and the ECO
# and touch-up can give back only what sizing and Vt allow on the
# register file's enables. With the enables led and the gated branch
# delayed, the margin is met here (trial G, runs/enable_lead_s13.rst).
estimate_parasitics -placement
repair_timing -setup -setup_margin 20.0 -repair_tns 100 -max_utilization [expr {100 * $utilization_max}]

# The margin covers the tile's hold inside the top, which reads a few ps
# worse.
repair_hold 10.0 -max_utilization [expr {100 * $utilization_max}]

detailed_placement -max_displacement $max_displacement
check_placement
write_stage 5_cts_legal
report_input_registers {ld_data_q*} repaired
count_input_hold {ld_data_q*}
