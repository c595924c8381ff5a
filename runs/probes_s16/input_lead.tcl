# ============================================================================
# runs/probes_s16/input_lead.tcl : input registers one buffer early
# ============================================================================
# Procedures of the scratch trial tile_cts_input_lead.tcl. They use the
# enable lead's own procedures (flow/scripts/enable_lead.tcl) and limits.

proc mean_register_arrival {} {
    set arrivals [lmap pin [all_registers -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc path_slack {args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return none
    }
    return [format %.1f [get_property $path slack]]
}

proc register_pins {pattern pin} {
    return [get_pins [lmap cell [get_cells $pattern] {expr {"[get_full_name $cell]/$pin"}}]]
}

proc report_input_registers {pattern label} {
    set mean [mean_register_arrival]
    set offsets [lmap pin [register_pins $pattern CLK] {
        expr {[get_property $pin arrival_max_rise] - $mean}
    }]
    set offsets [lsort -real $offsets]
    set data [register_pins $pattern D]
    set outputs [register_pins $pattern QN]
    puts [format "input lead %s: %d registers, clock at SS from the mean %.1f to %.1f ps (mean arrival %.1f ps)" \
        $label [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $mean]
    foreach corner {SS FF} {
        puts "input lead $label at $corner: into D hold [path_slack -to $data -path_delay min -scenes $corner]\
            setup [path_slack -to $data -path_delay max -scenes $corner] ps,\
            from QN hold [path_slack -from $outputs -path_delay min -scenes $corner]\
            setup [path_slack -from $outputs -path_delay max -scenes $corner] ps"
    }
}

# Grouped by leaf, each group is fed from the input net of its leaf
# buffer's parent, one buffer early: by a new buffer beside the parent
# buffer, else at the group's centre, else by two in a row (beside it, then
# at the centre) for a smaller lead. Trial lead2 tried the centre first. The enable lead's judge and limits decide,
# and a group refused all three keeps its leaf.
proc lead_input_registers {pattern} {
    global lead_buffers
    set mean [mean_register_arrival]
    set groups {}
    set info {}
    foreach cell [get_cells $pattern] {
        set inst [get_full_name $cell]
        set leaf [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
        set driver [lead_net_driver $leaf]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts "input lead: $inst kept, its clock net has no leaf buffer"
            continue
        }
        dict set info $inst [dict create leaf $leaf leaf_buffer $driver \
            arrival [get_property [get_pins $inst/CLK] arrival_max_rise] \
            inputs [lead_worst_slack [get_pins -quiet [list $inst/D $inst/SI]] max] port 1]
        dict lappend groups [$leaf getName] $inst
    }

    set led 0
    set index 0
    set cell [lindex $lead_buffers 0]
    dict for {leaf_name insts} $groups {
        set leaf_buffer [lead_net_driver [[ord::get_db_block] findNet $leaf_name]]
        set parent [[$leaf_buffer findITerm A] getNet]
        set parent_name [$parent getName]
        set parent_buffer [lead_net_driver $parent]
        if {$parent_buffer eq "" || ![string match BUF* [[$parent_buffer getMaster] getName]]} {
            puts "input lead: [llength $insts] registers on $leaf_name kept, no parent buffer"
            continue
        }
        set source [[$parent_buffer findITerm A] getNet]
        set near [lead_location [list $parent_buffer]]
        set centre [lead_location [lmap inst $insts {sta::sta_to_db_inst [get_cells $inst]}]]
        set verdict none
        foreach locations [list [list $near] [list $centre] [list $near $centre]] {
            lead_connect input_lead_buffer_[incr index] $source $locations $insts $cell
            lassign [lead_judge $insts $info $mean 1] verdict culprit
            if {$verdict eq ""} {
                break
            }
            puts "input lead: [llength $insts] registers on $leaf_name not led from [$source getName] by [llength $locations]: $verdict"
            input_lead_undo $insts $info
        }
        if {$verdict ne ""} {
            continue
        }
        set leads [lmap inst $insts {
            expr {[dict get $info $inst arrival] - [get_property [get_pins $inst/CLK] arrival_max_rise]}
        }]
        puts [format "input lead: %d registers on %s led %.1f to %.1f ps from %s by %d (clock slew %.1f ps)" \
            [llength $insts] $leaf_name [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
            [$source getName] [llength $locations] [get_property [get_pins [lindex $insts 0]/CLK] slew_max]]
        incr led [llength $insts]
    }
    puts "input lead: $led of [dict size $info] registers led"
}

# The enable lead's undo stops at its own buffers' names
proc input_lead_undo {insts info} {
    set net [[[sta::sta_to_db_inst [get_cells [lindex $insts 0]]] findITerm CLK] getNet]
    foreach inst $insts {
        set iterm [[sta::sta_to_db_inst [get_cells $inst]] findITerm CLK]
        $iterm disconnect
        $iterm connect [dict get $info $inst leaf]
    }
    while {1} {
        set buffer [lead_net_driver $net]
        if {$buffer eq "" || ![string match input_lead_buffer_* [$buffer getName]]} {
            break
        }
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
    estimate_parasitics -placement
}

proc count_input_hold {pattern} {
    set all 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr all
        }
    }
    set data [register_pins $pattern D]
    set into [llength [lsearch -all -inline [lmap cell [get_fanin -to $data -only_cells -flat] {get_full_name $cell}] hold*]]
    set outputs [register_pins $pattern QN]
    set from [llength [lsearch -all -inline [lmap cell [get_fanout -from $outputs -only_cells -flat -levels 12] {get_full_name $cell}] hold*]]
    puts "input lead hold cells: $all in the tile, $into into $pattern, $from within 12 levels after it"
}
