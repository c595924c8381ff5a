# ============================================================================
# enable_lead.tcl : registers that launch the register file's critical paths,
#                   clocked one buffer early
# ============================================================================

# Each of the register file's 32 clock gates is clocked at the root of its
# gated branch, about 150 ps at SS before the registers it feeds, so an
# enable path has that much less of the cycle than a path between
# registers. In tile candidate A (runs/README.rst, row A) the enables from
# ld_valid_q missed setup at SS by up to 15.7 ps, those from
# u_seq/stage_kind[10][*] were within 1 ps, and both moved by 10 to 30 ps
# from one routing to the next. The inputs of these launch registers have
# slack to spare (ld_valid 144 ps, the others over 600 ps at SS), so each
# register that launches a path into the register file's gated branch,
# and whose worst path is within lead_window of its limit, is taken off its leaf buffer and joined to
# the leaf buffer's input net: it is clocked one buffer earlier, about 45 ps
# at SS. This is useful skew set by hand, since the tree builder has none.
#
# A register is moved only if the setup slack of its own inputs stays above
# lead_input_margin after the lead, and, where it sits on a port path, only
# if its clock stays within lead_port_limit of the mean register arrival at
# SS. Sign-off allows 50 ps at each corner, and SS gives the largest lead in
# ps. In candidate A the tree's estimate put ld_valid_q 11.1 ps after the
# mean at SS, and sign-off 11.7 ps; its lead of about 54 ps puts it 43 ps
# ahead, and the 5 ps left are for the routing to move it. Hold from a
# moved register is left to the stage's hold repair.

set lead_window        40.0   ;# ps of setup slack at the tree's estimate
set lead_input_margin  60.0   ;# ps kept on a moved register's own inputs
set lead_port_limit    45.0   ;# ps a port register may run ahead of the mean
set lead_slew_limit    55.0   ;# ps at SS on a led clock pin (sign-off: 60 ps at TT)
set lead_min           10.0   ;# ps of lead worth a buffer
set lead_max           60.0   ;# ps of lead at most, for the hold of the paths it launches
set lead_buffers       {BUFx12_ASAP7_75t_L}

proc lead_worst_slack {pins side} {
    set path [lindex [find_timing_paths -to $pins -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

proc lead_on_port_path {inst} {
    foreach start [get_fanin -to [get_pins -quiet [get_full_name $inst]/D] -startpoints_only -flat] {
        if {[string first / [get_full_name $start]] < 0} {
            return 1
        }
    }
    foreach end [get_fanout -from [get_pins -quiet [get_full_name $inst]/QN] -endpoints_only -flat] {
        if {[string first / [get_full_name $end]] < 0} {
            return 1
        }
    }
    return 0
}

proc lead_enable_launchers {} {
    global lead_window lead_input_margin lead_port_limit lead_buffers
    set targets {}
    foreach pin [get_pins -quiet -hierarchical */u_icg/ENA] {
        if {[string match {u_regfile/g_entry*} [get_full_name $pin]]} {
            lappend targets $pin
        }
    }
    foreach pin [all_registers -edge_triggered -data_pins] {
        if {[string match {u_regfile/g_entry*} [get_full_name $pin]]} {
            lappend targets $pin
        }
    }
    if {[llength $targets] == 0} {
        error "enable lead: no register-file clock gate or register found"
    }

    # Launch registers within the window, worst slack first. A register's
    # output slack is that of its worst path, which for these registers runs
    # into the register file.
    array set worst {}
    foreach start [get_fanin -to $targets -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[string first / $name] < 0 || [string match {u_regfile/g_entry*} $name]} {
            continue
        }
        set inst [get_cells -of_objects $start]
        set cell_name [get_full_name $inst]
        if {[info exists worst($cell_name)] || ![regexp {^S?DFF|^SDF} [get_property $inst ref_name]]} {
            continue
        }
        set output [get_pins -quiet [list $cell_name/QN $cell_name/Q]]
        set slack [get_property [lindex $output 0] slack_max]
        if {$slack < $lead_window} {
            set worst($cell_name) $slack
        }
    }
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap inst [array names worst] {list $worst($inst) $inst}]]]
    set order [lmap entry $ranked {lindex $entry 1}]

    set arrivals [lmap pin [all_registers -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Groups by the leaf's parent net, port registers apart
    set groups {}
    foreach inst $order {
        set leaf [[[sta::sta_to_db_inst [get_cells $inst]] findITerm CLK] getNet]
        set driver [lead_net_driver $leaf]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts [format "enable lead: %s kept, its clock net has no leaf buffer" $inst]
            continue
        }
        set inputs [get_pins -quiet [list $inst/D $inst/SI]]
        dict set info $inst [dict create leaf $leaf leaf_buffer $driver \
            arrival [get_property [get_pins $inst/CLK] arrival_max_rise] \
            inputs [lead_worst_slack $inputs max] port [lead_on_port_path [get_cells $inst]]]
        set parent [[$driver findITerm A] getNet]
        dict lappend groups [list [$parent getName] [dict get $info $inst port]] $inst
    }

    # Each group tries a new buffer beside the parent buffer, on the parent
    # buffer's input net (tries 1); then two there in a row (2), for a
    # smaller lead; then the first and a second at the group's centre (2c),
    # which drives the long wire to the registers and gives a smaller lead
    # still; then one at the centre on the parent net. A register whose own
    # inputs cannot give up the lead leaves its group.
    set moved 0
    set index 0
    dict for {key insts} $groups {
        lassign $key parent_name port
        set block [ord::get_db_block]
        set parent [$block findNet $parent_name]
        set parent_buffer [lead_net_driver $parent]
        set tries {}
        set cell [lindex $lead_buffers 0]
        if {$parent_buffer ne "" && [string match BUF* [[$parent_buffer getMaster] getName]]} {
            set grandparent [[$parent_buffer findITerm A] getNet]
            lappend tries [list $grandparent $parent_buffer 1] [list $grandparent $parent_buffer 2] \
                [list $grandparent $parent_buffer 2c]
        }
        lappend tries [list $parent "" 1]
        set done 0
        foreach try $tries {
            lassign $try source beside stages
            while {[llength $insts]} {
                set centre [lead_location [lmap inst $insts {sta::sta_to_db_inst [get_cells $inst]}]]
                set locations [list $centre]
                if {$beside ne ""} {
                    set near [lead_location [list $beside]]
                    set locations [dict get [dict create 1 [list $near] 2 [list $near $near] 2c [list $near $centre]] $stages]
                }
                lead_connect lead_clock_buffer_[incr index] $source $locations $insts $cell
                lassign [lead_judge $insts $info $mean $port] verdict culprit
                if {$verdict eq ""} {
                    set done 1
                    break
                }
                puts "enable lead: [join $insts {, }] not led by buffers $stages from [$source getName]: $verdict"
                lead_undo $insts $info
                if {$verdict ne "inputs"} {
                    break
                }
                set insts [lsearch -all -inline -not -exact $insts $culprit]
            }
            if {$done || [llength $insts] == 0} {
                break
            }
        }
        if {!$done} {
            continue
        }
        foreach inst $insts {
            set arrival [get_property [get_pins $inst/CLK] arrival_max_rise]
            puts [format "enable lead: %s led %.1f ps by buffers %s from %s (worst path %.1f ps, inputs %.1f ps, clock slew %.1f ps)" \
                $inst [expr {[dict get $info $inst arrival] - $arrival}] $stages [$source getName] $worst($inst) \
                [dict get $info $inst inputs] [get_property [get_pins $inst/CLK] slew_max]]
            incr moved
        }
    }
    puts "enable lead: $moved of [llength $order] launch registers led"
}

proc lead_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Centre of some instances, in microns
proc lead_location {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set count [llength $insts]
    return [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

# The group's clock pins join the source net through new buffers, one at
# each location in turn, made in the database (insert_buffer left the
# estimator's state inconsistent once the pins had been moved, EST-0104).
proc lead_connect {name source locations insts cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set stage 0
    foreach location $locations {
        set buffer [odb::dbInst_create $block $master ${name}_[incr stage]]
        lassign $location x y
        $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_${stage}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        set source $net
    }
    foreach inst $insts {
        set iterm [[sta::sta_to_db_inst [get_cells $inst]] findITerm CLK]
        $iterm disconnect
        $iterm connect $net
    }
    global_connect
    estimate_parasitics -placement
}

# Back to the leaf buffers, and the new buffers and nets taken out
proc lead_undo {insts info} {
    set net [[[sta::sta_to_db_inst [get_cells [lindex $insts 0]]] findITerm CLK] getNet]
    foreach inst $insts {
        set iterm [[sta::sta_to_db_inst [get_cells $inst]] findITerm CLK]
        $iterm disconnect
        $iterm connect [dict get $info $inst leaf]
    }
    while {1} {
        set buffer [lead_net_driver $net]
        if {$buffer eq "" || ![string match lead_clock_buffer_* [$buffer getName]]} {
            break
        }
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
    estimate_parasitics -placement
}

# An empty verdict accepts the lead; otherwise the kind of miss and the
# register that missed.
proc lead_judge {insts info mean port} {
    global lead_min lead_max lead_input_margin lead_port_limit lead_slew_limit
    foreach inst $insts {
        set pin [get_pins $inst/CLK]
        set arrival [get_property $pin arrival_max_rise]
        set lead [expr {[dict get $info $inst arrival] - $arrival}]
        set slew [get_property $pin slew_max]
        if {[dict get $info $inst inputs] - $lead < $lead_input_margin} {
            puts [format "enable lead: %s has %.1f ps on its inputs for a lead of %.1f ps" $inst [dict get $info $inst inputs] $lead]
            return [list inputs $inst]
        }
        if {$lead < $lead_min || $lead > $lead_max} {
            return [list [format "%s led %.1f ps" $inst $lead] $inst]
        }
        if {$slew > $lead_slew_limit} {
            return [list [format "%s clock slew %.1f ps" $inst $slew] $inst]
        }
        if {$port && $arrival - $mean < -$lead_port_limit} {
            return [list [format "%s on a port path %.1f ps ahead of the mean" $inst [expr {$mean - $arrival}]] $inst]
        }
    }
    return {}
}
