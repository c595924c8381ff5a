# ============================================================================
# eco.tcl : timing and electrical ECO on the routed database of either level
# ============================================================================
#
# Reads 7_drt.odb with its extraction 7_drt.spef (extract.tcl) and writes
# 7_eco.odb. New and resized cells are legalized with every other cell
# locked, and the nets they touch are routed again. Extraction drops the
# router's patches from the database in memory, so it runs only after the
# database is written.

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
read_db $build/7_drt.odb
set corners {SS FF}
read_corners $corners
if {$level eq "bfe_top"} {
    read_macro_corners $corners
}
set_repair_cells
set_parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc read_routed {spef} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

proc worst_of {side} {
    global corners
    set worst 1e9
    foreach corner $corners {
        set worst [expr {min($worst, [worst_slack $corner $side])}]
    }
    return $worst
}

read_routed $build/7_drt.spef
puts [format "routed: setup %.1f ps, hold %.1f ps" [worst_of max] [worst_of min]]

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Nets whose pins change without a change to the cells on them
set rerouted [dict create]

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells without a load
# ----------------------------------------------------------------------------
# Scan stitching leaves the tie cells that held the chain-end ports low in
# the netlist with no load, under the ports' net names, and write_verilog
# then gives each port a second driver. Buffers left without a load go too.
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            dict set rerouted [$input getName] $input
        }
    }
    puts "removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}
puts "cells without a load removed: $removed"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every output port is driven by a buffer or an inverter.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
}
puts "port buffers inserted: $port_buffers"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Sign-off holds register clock pins to 60 ps at TT, about 67 ps at SS. A
# leaf whose 30 sinks spread over its whole cluster misses that on its wire
# alone, so a copy of the leaf buffer, driven from the same net, takes the
# half of the sinks farther from it.
set leaf_limit 60.0
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $leaf_limit} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
}
set split 0
foreach name [dict keys $leaves] {
    set leaf [$block findInst $name]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set input [[$leaf findITerm A] getNet]
    set output [[$leaf findITerm Y] getNet]
    lassign [centre_of $leaf] leaf_x leaf_y
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre_of [$iterm getInst]] x y
        lappend sinks [list $iterm [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $x $y]
    }
    set sinks [lsort -real -index 1 $sinks]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set copy_net [odb::dbNet_create $block ${name}_split]
    set copy [odb::dbInst_create $block [$leaf getMaster] ${name}_split]
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $far {
        lassign $sink iterm distance x y
        $iterm disconnect
        $iterm connect $copy_net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [dbu [expr {$sum_x / [llength $far]}]] [dbu [expr {$sum_y / [llength $far]}]]
    $copy setPlacementStatus PLACED
    dict set rerouted [$output getName] $output
    dict set rerouted [$input getName] $input
    incr split
}
global_connect
puts "clock leaves split: $split"

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------
repair_design -max_utilization [expr {100 * $utilization_max}]
repair_timing -setup -setup_margin 5.0 -repair_tns 100 -max_utilization [expr {100 * $utilization_max}]
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -hold -hold_margin 5.0 -max_utilization [expr {100 * $utilization_max}]
unset_dont_use $slvt

# ----------------------------------------------------------------------------
# Legalize and route again
# ----------------------------------------------------------------------------
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO cells: [llength $changed]"

foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $rerouted]"
global_route -end_incremental

detailed_route -output_drc $build/7_eco.drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement
if {![design_is_routed]} {
    error "$level has unrouted nets after the ECO"
}
write_stage 7_eco

# ----------------------------------------------------------------------------
# Result on the new wires
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
read_routed $build/7_eco.spef
puts [format "after ECO: setup %.1f ps, hold %.1f ps" [worst_of max] [worst_of min]]
set over 0
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $leaf_limit} {
        incr over
    }
}
puts "register clock pins over $leaf_limit ps at SS: $over"
report_check_types -max_slew -max_capacitance -violators > $build/7_eco.electrical.rpt
