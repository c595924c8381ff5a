# ============================================================================
# touchup.tcl : last sizing repair on the ECO's routed database
# ============================================================================
#
# Reads 7_eco.odb with its extraction 7_eco.spef and writes 7_touchup.odb.
# It times SS, TT and FF, the corners at which sign-off judges the level.
# Only the nets of new and resized cells are routed again, so that every
# other net keeps the wires that were extracted.
#
# With FLOW_TOUCHUP_PASS set (1 or 2), the session is a slew pass after
# routing instead: it reads 7_touchup.odb with 7_touchup.spef, makes the
# drivers over the search limit stronger and routes their nets again.
# The touch-up stage in flow/route.mk runs each pass in a session of its
# own (the reason is given there). A session that leaves pins over the slew limit writes their names
# to 7_touchup.slew, which asks for the next pass; the second pass asks for
# none.

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
source flow/scripts/port_hold.tcl
set pass 0
set from 7_eco
if {[info exists ::env(FLOW_TOUCHUP_PASS)]} {
    set pass $::env(FLOW_TOUCHUP_PASS)
    set from 7_touchup
}
file delete $build/7_touchup.slew
read_db $build/$from.odb
set corners {SS TT FF}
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
foreach corner $corners {
    read_spef -corner $corner $build/$from.spef
}

proc worst_of {side} {
    global corners
    set worst 1e9
    foreach corner $corners {
        set worst [expr {min($worst, [worst_slack $corner $side])}]
    }
    return $worst
}
puts [format "before: setup %.1f ps, hold %.1f ps" [worst_of max] [worst_of min]]

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired by sizing and Vt alone, so that the nets keep their
# extracted parasitics. Slew is not repaired with buffers here: a first run
# that did so timed the new buffers' nets as ideal and ended at -69.1 ps
# once extracted.
if {$pass == 0} {
    remove_fillers
    global_route -start_incremental
}

# Input ports of the top that reach logic get a buffer by their pin. Hold
# buffers stood there before the ECO's recovery, which in N took out those
# of rpt_ready, and sign-off wants a buffer between every port and logic.
if {$pass == 0 && $level eq "bfe_top"} {
    set core [$block getCoreArea]
    set input_buffers 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set logic 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![regexp {^(BUF|INV|HB|SDF|DFF|ICG|DLL)} [$master getName]]} {
                set logic 1
            }
        }
        if {!$logic} continue
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name port_buffer_in_$input_buffers -net_name port_net_in_$input_buffers
        puts "input port buffer on [$bterm getName]"
        incr input_buffers
    }
    puts "input port buffers inserted: $input_buffers"
}

if {$pass == 0} {
    repair_timing -setup -setup_margin 5.0 -skip_buffering -skip_buffer_removal -skip_gate_cloning \
        -max_utilization [expr {100 * $utilization_max}]
}
# Slew misses on the extracted wires are mended by a stronger driver of
# the same function, which keeps the net as extracted. The limit is taken
# 15 ps tighter for the search, since a driver sized here loads its own
# input a little more.
set slew_search 305.0
set stronger_pairs {x1_ x2_ x2_ x3_ x3_ x4_ x1p5_ x2_ x4_ x6_ x4f_ x6f_ x6f_ x8f_}
# The top's output ports are driven by BUFx4, which has no x6 of the same
# kind, and one of them drove its wire to the pin over the limit in P15.
# The search below then also takes the ports that the report lists.
if {$level eq "bfe_top"} {
    lappend stronger_pairs BUFx4_ BUFx6f_
}

# Pins over a slew limit, from the report at that limit
proc slew_violators {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition 320.0 [current_design]
    set figure [string map {. \\.} [format %.2f $limit]]
    return [lmap {line pin} [regexp -all -inline -line "^(\\S+)\\s+$figure\\s+\\S+\\s+-\\S+ \\(VIOLATED\\)" $text] {set pin}]
}

# Up to three rounds of stronger drivers for the nets over the search
# limit; returns the number of cells made stronger.
proc strengthen_slew_drivers {label} {
    global level block slew_search stronger_pairs
    set total 0
    for {set round 0} {$round < 3} {incr round} {
        set drivers [dict create]
        foreach pin [slew_violators $slew_search] {
            set object [get_pins -quiet $pin]
            if {$object ne ""} {
                set net [get_nets -of_objects $object]
            } elseif {$level eq "bfe_top" && [set port [$block findBTerm $pin]] ne "NULL"} {
                # The port's net keeps its own name (scan_chain_end_4 for
                # scan_out[4], for example), so it is found from the port.
                set net [get_nets -quiet [[$port getNet] getName]]
            } else {
                continue
            }
            if {$net eq ""} continue
            foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        set resized 0
        foreach name [dict keys $drivers] {
            set master [get_property [get_cells $name] ref_name]
            foreach {from to} $stronger_pairs {
                set stronger [string map [list $from $to] $master]
                if {$stronger ne $master && [llength [get_lib_cells -quiet */$stronger]]} {
                    replace_cell $name $stronger
                    incr resized
                    break
                }
            }
        }
        puts "slew $label round $round: [dict size $drivers] drivers over $slew_search ps, $resized made stronger"
        incr total $resized
        if {$resized == 0} break
    }
    return $total
}
if {$pass == 0} {
    strengthen_slew_drivers "before routing"

    # BUFx2 for hold, for the reason given in eco.tcl
    set slvt [get_lib_cells */*_ASAP7_75t_SL]
    set_dont_use $slvt
    repair_timing -hold -hold_margin 5.0 -max_utilization [expr {100 * $utilization_max}]
    unset_dont_use $slvt

    # Port inputs at each corner against the reference register that sign-off
    # takes at that corner alone (port_hold.tcl)
    mend_port_hold [lmap clock [all_clocks] {get_name $clock}] $corners 5.0 BUFx2_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Legalize and route the touched nets
# ----------------------------------------------------------------------------
# The instances whose master differs from the one in MASTERS are legalized
# and their nets routed again; the rest stay where they are, locked. The
# routed database is written and extracted.
proc route_changes {masters} {
    global block build level platform corners max_displacement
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
    check_placement

    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "touch-up cells: [llength $changed], nets routed again: [dict size $touched]"
    # The few rerouted nets may leave a global-route cell over capacity, which
    # the detailed router then clears.
    global_route -end_incremental -allow_congestion

    detailed_route -output_drc $build/7_touchup.drc.rpt -verbose 1
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
    global_connect
    check_placement
    if {![design_is_routed]} {
        error "$level has unrouted nets after the touch-up"
    }
    write_stage 7_touchup

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/7_touchup.spef
    foreach corner $corners {
        read_spef -corner $corner $build/7_touchup.spef
    }
}

define_process_corner -ext_model_index 0 X
set routed 1
if {$pass == 0} {
    route_changes $masters
} else {
    # A net routed again beside one that was not adds coupling to it. In G
    # the driver of ld_data_q[36] was made stronger and its wire, routed
    # again along the 100 um wire of ld_data_q[31], took that wire from 300.6
    # to 330.7 ps at its far pin. While the extraction shows a pin over the
    # limit, the drivers over the search limit are made stronger and their
    # nets routed again, in at most two passes.
    remove_fillers
    global_route -start_incremental
    if {[strengthen_slew_drivers "after routing, pass $pass"] == 0} {
        # Nothing could be made stronger: the database written and
        # extracted last stands, and sign-off reads the pins left over.
        set routed 0
    } else {
        route_changes $masters
    }
}
if {$routed} {
    set over [slew_violators 320.0]
    puts "slew after routing, pass [expr {$pass + 1}]: [llength $over] pins over 320 ps"
    if {[llength $over] > 0 && $pass < 2} {
        set file [open $build/7_touchup.slew w]
        puts $file [join $over \n]
        close $file
    }
}
puts [format "after: setup %.1f ps, hold %.1f ps" [worst_of max] [worst_of min]]
foreach corner $corners {
    puts [format "after at %s: setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack $corner max] [worst_slack $corner min]]
}
