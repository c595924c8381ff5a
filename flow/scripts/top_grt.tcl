# ============================================================================
# top_grt.tcl : global route and routed timing of bfe_top
# ============================================================================

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
source flow/scripts/hold_recovery.tcl
source flow/scripts/port_regions.tcl
source flow/scripts/top_clock.tcl
set corners {SS FF}
read_db $build/5_cts.odb
read_corners $corners
read_macro_corners $corners
set_repair_cells
set_parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Capacity kept back on each layer. The tiles block M1 to M5 over most of
# the core, so the top's own wires crowd the south strip and the channels on
# the lower layers, while M6 and M7 cross the array.
foreach {layer adjustment} {
    M2  0.25
    M3  0.25
    M4  0.15
    M5  0.15
    M6  0.10
    M7  0.10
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
report_figures "routed" $corners

# ----------------------------------------------------------------------------
# Early taps on routed wires
# ----------------------------------------------------------------------------
# The M5 estimate of the tree stage makes long clock wires slower than they
# route, so the taps far out on the spine, the port registers' among them,
# arrive early once routed. Each early tap is delayed back to the mean of the
# array interface registers, which the tree balanced to the tiles, and the
# input taps to the same lead as at the tree stage. One round, so that the
# taps are routed once more.
set block [ord::get_db_block]
map_clock_pins
proc is_tap {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clock_* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}
set early_taps [lmap inst [$block getInsts] {
    expr {[string match clock_early_* [$inst getName]] && [is_tap $inst] ? [$inst getName] : [continue]}
}]
lassign [array_interface] interface
set interface_pins [lmap inst [dict values $interface] {dict get $clock_pins [$inst getName]}]
set input_lead 20.0
foreach corner $corners {
    dict set targets $corner [mean [clock_arrivals $interface_pins $corner]]
}
set insertions {}
foreach tap $early_taps {
    set lead [expr {[string match *_input_* $tap] ? $input_lead : 0.0}]
    set count [delay_count [dict map {corner target} $targets {expr {$target - $lead - [tap_arrival $tap $corner]}}] \
        {SS 1.0 FF 0.25}]
    if {$count > 0} {
        lappend insertions $tap $count
    }
}
puts "early taps: [llength $early_taps], [expr {[llength $insertions] / 2}] delayed"

# The legalizer is set up before the insertion, which otherwise stops in
# its check of the new cell's position (signal 8).
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
set added 0
foreach {tap count} $insertions {
    for {set index 0} {$index < $count} {incr index} {
        lassign [pin_location [get_pins $tap/A]] x y
        insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $tap/A]]] \
            -load_pins [list [get_full_name [get_pins $tap/A]]] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list $x [expr {$y - 1.0}]] -buffer_name clock_early_routed_delay \
            -net_name clock_early_routed_delay_out
        incr added
    }
}
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
estimate_parasitics -global_routing
puts "early taps: $added delay buffers"

# ----------------------------------------------------------------------------
# Tile rows on routed wires
# ----------------------------------------------------------------------------
# On routed wires the trunk reaches the tile pins 50 to 70 ps sooner than
# the M5 estimate of the tree stage said, while the short wires of the top's
# own trees change little. Delay at the tile rows brings the tiles'
# registers back to the mean of the top's.
set tile_pins [lmap cell [get_cells *] {
    expr {[[[sta::sta_to_db_inst $cell] getMaster] getName] eq $tile_master ? [get_pins -of_objects $cell -filter "lib_pin_name == clk"] : [continue]}
}]
set top_pins [lmap pin [all_registers -clock_pins] {
    expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] || [get_full_name [lindex [get_property $pin clocks] 0]] ne "clk" ? [continue] : $pin}
}]
set tile_taps [lmap inst [$block getInsts] {
    expr {[string match clock_pin_* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $tile_taps] != [llength $tile_pins]} {
    error "[llength $tile_taps] tile pin buffers for [llength $tile_pins] tile clock pins"
}
set targets [dict create]
foreach corner $corners {
    set latency [tile_clock_latency $corner]
    set lag [expr {[mean [clock_arrivals $top_pins $corner]] - [mean [clock_arrivals $tile_pins $corner]]
                   - ([dict get $latency min] + [dict get $latency max]) / 2}]
    dict set targets $corner $lag
    puts [format "%s: tiles' registers %.1f ps ahead of the top's mean" $corner $lag]
}
set count [delay_count $targets]
puts "tile rows: $count delay buffers each"
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
foreach tap $tile_taps {
    lassign [pin_location [get_pins $tap/Y]] x y
    for {set index 0} {$index < $count} {incr index} {
        set net [get_nets -of_objects [get_pins $tap/Y]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        insert_buffer -net [get_full_name $net] -load_pins [pin_names $loads] \
            -buffer_cell BUFx4_ASAP7_75t_L -location [list $x [expr {$y + 1.0}]] \
            -buffer_name clock_tile_rows_routed_delay -net_name clock_tile_rows_routed_delay_out
    }
}
detailed_placement -max_displacement $max_displacement
global_route -end_incremental

estimate_parasitics -global_routing
repair_design
legalize_routed

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization [expr {100 * $utilization_max}]

# Hold buffers of the tree stage that the routed estimates no longer need
global_route -start_incremental
recover_hold 10.0 $corners
global_route -end_incremental
estimate_parasitics -global_routing
repair_hold 10.0 -max_utilization [expr {100 * $utilization_max}]
legalize_routed

# Timing repair and its legalization leave some nets over the slew limit
# again.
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
report_clock_groups $build/6_grt.clock.rpt $corners
