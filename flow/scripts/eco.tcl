# ============================================================================
# eco.tcl : timing and electrical ECO on the routed database of either level
# ============================================================================
#
# Reads 7_drt.odb with its extraction 7_drt.spef (extract.tcl) and writes
# 7_eco.odb. New and resized cells are legalized with every other cell
# locked, and the whole design is routed again from its global routes. Extraction drops the
# router's patches from the database in memory, so it runs only after the
# database is written.

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
source flow/scripts/hold_recovery.tcl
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

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells without a load
# ----------------------------------------------------------------------------
# Buffers, delay cells, inverters and ties that drive nothing are removed.
# Such a cell left on a chain-end port by scan stitching would give the
# port a second driver in the written netlist.
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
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
# leaf whose sinks spread far from it misses that on its wire alone. Its
# sinks are cut into groups along their longer spread, about one group for
# every 60 ps of slew, and every group but the one nearest the leaf gets a
# copy of the leaf buffer at its centre, driven from the leaf's own input.
set leaf_limit 60.0
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $leaf_limit} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
            dict set leaves $name $slew
        }
    }
}
set split 0
dict for {name slew} $leaves {
    set leaf [$block findInst $name]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set input [[$leaf findITerm A] getNet]
    set output [[$leaf findITerm Y] getNet]
    lassign [centre_of $leaf] leaf_x leaf_y
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend sinks [list $iterm {*}[centre_of [$iterm getInst]]]
    }
    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -real -index $axis $sinks]
    set count [expr {min([llength $sinks], max(2, int(ceil($slew / $leaf_limit))))}]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $sinks] / $count}]
        set last  [expr {($index + 1) * [llength $sinks] / $count - 1}]
        set group [lrange $sinks $first $last]
        set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        lappend groups [list $group $centre_x $centre_y [expr {abs($centre_x - $leaf_x) + abs($centre_y - $leaf_y)}]]
    }
    set groups [lrange [lsort -real -index 3 $groups] 1 end]
    set copy_index 0
    foreach entry $groups {
        lassign $entry group centre_x centre_y
        set copy_name ${name}_split$copy_index
        # A net named like an instance makes its SPEF nodes read as that
        # instance's pins (STA-1652): the touch-up would then time the
        # copy's sinks without their wires.
        set copy_net [odb::dbNet_create $block ${copy_name}_net]
        $copy_net setSigType CLOCK
        set copy [odb::dbInst_create $block [$leaf getMaster] $copy_name]
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [dbu $centre_x] [dbu $centre_y]
        $copy setPlacementStatus PLACED
        incr copy_index
    }
    puts [format "clock leaf %s: %.1f ps at SS, %d sinks in %d groups" $name $slew [llength $sinks] $count]
    incr split
}
global_connect
puts "clock leaves split: $split"

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------
# The repair times every net on its extracted parasitics. A net that it
# makes has none and would be timed as ideal, so setup is repaired by sizing
# and Vt alone, which keeps the nets as extracted. Buffers that the slew and
# hold repairs add drive short new nets, and hold keeps a margin for them.
# A hold buffer taken out leaves its loads on its input net without their
# wires, which reads early and so errs on the safe side for hold.
recover_hold 10.0 $corners
# The ECO routes every net again after this repair, and that moved the
# slews near the limit: in G, write_data[109] driven by an OAI21x1 (no
# stronger cell of its kind) read 313.5 ps on the detailed route and
# 322.1 ps after the ECO's routing. The repair keeps a 5% slew margin
# (304 ps, the touch-up's search limit) so that such nets are buffered
# here, where buffers may still be added.
repair_design -slew_margin 5 -max_utilization [expr {100 * $utilization_max}]
repair_timing -setup -setup_margin 5.0 -repair_tns 100 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -max_utilization [expr {100 * $utilization_max}]

# Hold is mended with BUFx2 here, not with the delay cells. A new net is
# timed without its wire, and the delay cells' weak drive then reads far
# too fast at SS: in the top's candidate build an HB4xp67 added here on
# rpt_ready gave 115 ps where the repair had counted on about 60, and the
# port's clock-gate enable missed setup by 10.9 ps.
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -hold -hold_margin 10.0 -max_utilization [expr {100 * $utilization_max}]
unset_dont_use $slvt

# ----------------------------------------------------------------------------
# Legalize and route again
# ----------------------------------------------------------------------------
# New and resized cells are legalized with every other cell locked.
set changed 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
puts "ECO cells: $changed"
global_route -end_incremental

# Routing only the touched nets around the fixed wires of the others gave
# detours (a write-data net grew from 18.6 to 29.9 fF) and pins without an
# access point (DRT-1231). Every signal wire is therefore destroyed, and the
# router starts again from the global routes, the ECO's nets' new ones and
# the others' as kept in the database.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "signal wires destroyed: $cleared"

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
