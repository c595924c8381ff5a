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
    global lead_window lead_input_margin lead_port_limit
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

    set block [ord::get_db_block]
    set moved 0
    foreach inst $order {
        set clock_pin [get_pins $inst/CLK]
        set db_inst [sta::sta_to_db_inst [get_cells $inst]]
        set clock_iterm [$db_inst findITerm CLK]
        set leaf [$clock_iterm getNet]
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts [format "enable lead: %s kept, its clock net has no leaf buffer" $inst]
            continue
        }
        set parent [[$driver findITerm A] getNet]
        set arrival [get_property $clock_pin arrival_max_rise]
        set lead [expr {$arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
        set inputs [get_pins -quiet [list $inst/D $inst/SI]]
        set input_slack [lead_worst_slack $inputs max]
        if {$input_slack - $lead < $lead_input_margin} {
            puts [format "enable lead: %s kept, its inputs have %.1f ps for a lead of %.1f ps" $inst $input_slack $lead]
            continue
        }
        if {[lead_on_port_path [get_cells $inst]] && $arrival - $lead - $mean < -$lead_port_limit} {
            puts [format "enable lead: %s kept, on a port path it would run %.1f ps ahead of the mean" \
                $inst [expr {$mean - $arrival + $lead}]]
            continue
        }
        $clock_iterm disconnect
        $clock_iterm connect $parent
        incr moved
        puts [format "enable lead: %s from %s to %s, %.1f ps earlier (worst path %.1f ps, inputs %.1f ps)" \
            $inst [$leaf getName] [$parent getName] $lead $worst($inst) $input_slack]
    }
    puts "enable lead: $moved of [llength $order] launch registers moved"
    estimate_parasitics -placement
}
