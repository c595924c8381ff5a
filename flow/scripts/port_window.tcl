# ============================================================================
# port_window.tcl : port registers back inside the port window, by Vt alone
# ============================================================================
#
# Sign-off's clocks check holds every register on a port path within 50 ps
# (5% of the period) of the mean clock arrival at each corner, taking each
# register's arrival midway between early and late (::clock_arrival in
# /opt/signoff/sdc.tcl, which the SDC sources). The top balances its port
# taps at global route, on estimated wires. In candidate J
# (runs/candidate_J_s15.rst 3) no port register stood more than 22.4 ps
# from the mean there, but on the detailed route's extraction
# u_h_in.h_ready stood +52.7 ps from it: its tap hangs behind a chain of
# BUFx4 delay cells, whose delay extraction hardly changes, while the rest
# of the tree came out faster than estimated.
#
# trim_port_window reads the arrivals on the extracted parasitics that the
# session holds. For each port register later than the margin at any
# corner, it makes the LVT delay cells of the register's own clock chain
# (buffers whose output drives nothing but the next cell of the chain, up
# from the register's clock pin) SLVT, one at a time, until the register is
# within the margin at every corner. The SLVT twin has the same footprint
# and pins, so no cell moves and no wire changes. A cell is not swapped if
# the register would then stand earlier than the margin at a corner.
#
# Needs top_clock.tcl and port_regions.tcl (port_register_names), the SDC
# read with the tree marked as built, and the extraction read.

# Arrival of a register's clock pin (an STA pin) at each corner, in ps,
# midway between early and late as sign-off takes it: {corner ps}
proc port_window_arrival {clock pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} {
        return {}
    }
    return [dict map {corner time} [dict get $times $clock] {sta::time_sta_ui $time}]
}

proc port_window_clock_pin {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return [$mterm getName]
        }
    }
    error "port window: [$inst getName] has no clock pin"
}

# The register's own chain: buffers from its clock pin up, while each drives
# one input pin alone
proc port_window_chain {inst} {
    set chain {}
    set iterm [$inst findITerm [port_window_clock_pin $inst]]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        set sinks 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } elseif {[$other isInputSignal]} {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks != 1 || [llength [$net getBTerms]] > 0} break
        if {![string match BUF* [[$driver getMaster] getName]]} break
        lappend chain $driver
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} break
    }
    return $chain
}

# Largest and smallest offset from the mean over the corners, in ps
proc port_window_offsets {arrivals means} {
    set late -1e9
    set early 1e9
    dict for {corner time} $arrivals {
        set offset [expr {$time - [dict get $means $corner]}]
        set late [expr {max($late, $offset)}]
        set early [expr {min($early, $offset)}]
    }
    return [list $late $early]
}

# Returns the number of cells made SLVT.
proc trim_port_window {clock margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "port window: no clock arrival of $clock"
    }
    set means [dict map {corner time} $means {sta::time_sta_ui $time}]
    puts "port window: mean arrival of $name [join [lmap {corner time} $means {format %s=%.1f $corner $time}] {, }] ps"
    set registers [port_register_names [lmap bterm [$block getBTerms] {$bterm getName}]]
    # the registers' clock pins, as STA pins, by instance name
    set clock_pins [dict create]
    foreach pin [dict keys $pins] {
        dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
    set swapped 0
    set late_count 0
    foreach inst_name [lsort [dict keys $registers]] {
        if {![dict exists $clock_pins $inst_name]} continue
        set inst [$block findInst $inst_name]
        set pin [dict get $clock_pins $inst_name]
        set arrivals [port_window_arrival $name $pin]
        if {![dict size $arrivals]} continue
        lassign [port_window_offsets $arrivals $means] late early
        if {$late <= $margin} continue
        incr late_count
        set before $late
        foreach cell [port_window_chain $inst] {
            set master [[$cell getMaster] getName]
            if {![string match *_ASAP7_75t_L $master]} continue
            set fast [$db findMaster [string range $master 0 end-1]SL]
            if {$fast eq "NULL"} continue
            set old [$cell getMaster]
            $cell swapMaster $fast
            set arrivals [port_window_arrival $name $pin]
            lassign [port_window_offsets $arrivals $means] late early
            if {$early < -$margin} {
                $cell swapMaster $old
                lassign [port_window_offsets [port_window_arrival $name $pin] $means] late early
                break
            }
            incr swapped
            if {$late <= $margin} break
        }
        puts [format "port window: %s from %+.1f to %+.1f ps (early %+.1f ps)" $inst_name $before $late $early]
        if {$late > $margin} {
            puts "port window: $inst_name is still over the margin"
        }
    }
    puts "port window: $late_count port registers over $margin ps, $swapped delay cells made SLVT"
    return $swapped
}
