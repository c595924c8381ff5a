# ============================================================================
# port_hold.tcl : hold of the port inputs at each corner as sign-off takes it
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival in the SDC). With three corners in one session that is
# the register nearest the mean at all of them; sign-off, one corner at a
# time, takes the register nearest the mean at that corner. Where the
# session's register is clocked later at a corner than sign-off's, the
# inputs arrive later in the flow than in sign-off by the difference, and
# their hold reads that much better. In tile candidate D
# (runs/enable_lead_s13.rst) the session's register was threshold_q[10] and
# sign-off's at FF ld_data_q[32], clocked 14.8 ps earlier; the touch-up
# read +9.6 ps of hold at FF on cfg_threshold[12] and sign-off -4.3 ps.
#
# mend_port_hold takes each corner's offset from the session's timing, and
# gives every register input behind a data port the BUFx2 cells it needs to
# meet the margin once the offset is taken off its slack. Needs the SDC read
# with the tree marked as built.

# ps by which the session's reference register is clocked after the one
# that sign-off takes at the corner alone (negative where before), with the
# two names
proc reference_offset {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        error "port hold: no clock arrival of $name at $corner"
    }
    set mean [dict get $means $corner]
    set chosen {}
    foreach key [array names ::clock_arrival::chosen $name,*] {
        lappend chosen $::clock_arrival::chosen($key)
    }
    if {[llength $chosen] == 0} {
        error "port hold: the SDC chose no reference register for $name"
    }
    set alone ""
    set alone_off 1e9
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        set off [expr {abs([dict get $rising $name $corner] - $mean)}]
        if {$off < $alone_off} {
            set alone_off $off
            set alone $pin
        }
    }
    set alone_time [dict get [::clock_arrival::at_vertex [lindex [$alone vertices] 0] rise 1] $name $corner]
    set offset -1e9
    set session_name ""
    foreach pin $chosen {
        set time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name $corner]
        set late [sta::time_sta_ui [expr {$time - $alone_time}]]
        if {$late > $offset} {
            set offset $late
            set session_name [sta::get_full_name $pin]
        }
    }
    return [list $offset $session_name [sta::get_full_name $alone]]
}

proc port_hold_slack {pin corner} {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

# Each corner's offset is the largest over the clocks, which the ports of
# every clock are held to.
proc mend_port_hold {clocks corners margin cell} {
    set offsets [dict create]
    foreach corner $corners {
        dict set offsets $corner 0.0
        foreach clock $clocks {
            lassign [reference_offset $clock $corner] offset session alone
            # An earlier reference only makes the session's hold pessimistic.
            dict set offsets $corner [expr {max([dict get $offsets $corner], $offset)}]
            puts [format "port hold: at %s the session's reference of %s, %s, is clocked %.1f ps after sign-off's, %s" \
                $corner $clock $session $offset $alone]
        }
    }
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan* [get_full_name $port]] && [get_full_name $port] ne "test_mode"} {
            lappend inputs $port
        }
    }
    set ends {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[string first / [get_full_name $pin]] >= 0} {
            lappend ends $pin
        }
    }
    set added 0
    set mended 0
    foreach pin $ends {
        set pin_name [get_full_name $pin]
        for {set count 0} {$count < 4} {incr count} {
            set worst 1e9
            set worst_corner ""
            foreach corner $corners {
                set slack [expr {[port_hold_slack $pin $corner] - [dict get $offsets $corner]}]
                if {$slack < $worst} {
                    set worst $slack
                    set worst_corner $corner
                }
            }
            if {$worst >= $margin} break
            if {$count == 0} {
                incr mended
            }
            insert_buffer -buffer_cell $cell -load_pins [list $pin_name] \
                -buffer_name hold_port_$added -net_name hold_port_net_$added
            incr added
        }
        if {$worst < $margin} {
            puts [format "port hold: %s still %.1f ps at %s after %d cells" $pin_name $worst $worst_corner $count]
        }
    }
    puts "port hold: $added cells on $mended of [llength $ends] port register inputs"
}
