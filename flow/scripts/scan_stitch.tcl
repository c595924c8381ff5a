# ============================================================================
# scan_stitch.tcl : order and connect scan chains by location
# ============================================================================

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan flops as {inst x y}, optionally those whose name matches a pattern.
proc scan_flops {{pattern *}} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![string match $pattern [$inst getName]]} continue
        lappend flops [list $inst {*}[inst_centre $inst]]
    }
    return $flops
}

# Split into groups of equal size by x, west to east.
proc split_by_x {flops count} {
    set flops [lsort -real -index 1 $flops]
    set groups {}
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        lappend groups [lrange $flops $first $last]
    }
    return $groups
}

# Snake through bands of the given height, upward or downward.
proc snake {flops band upward} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set order {}
    set east 1
    foreach key [lsort -integer -[expr {$upward ? "increasing" : "decreasing"}] [dict keys $bands]] {
        set row [lsort -real -[expr {$east ? "increasing" : "decreasing"}] -index 1 [dict get $bands $key]]
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

# Up the west half of a group and down its east half, so that a chain
# starts and ends near the south edge, where its pins are.
proc u_order {flops band} {
    if {![llength $flops]} {
        return {}
    }
    set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        if {[lindex $flop 1] < $middle} {
            lappend west $flop
        } else {
            lappend east $flop
        }
    }
    return [concat [snake $west $band 1] [snake $east $band 0]]
}

# Synchronizer pairs as {first stage name: second stage flop}. The second
# stage is found by its D pin, behind at most one inverter or buffer, since
# synthesis renames it after the output it drives.
proc synchronizer_pairs {flops} {
    set names [dict create]
    foreach flop $flops {
        dict set names [[lindex $flop 0] getName] $flop
    }
    set pairs [dict create]
    dict for {name flop} $names {
        if {![string match *first_stage* $name]} continue
        set nets [list [[[lindex $flop 0] findITerm QN] getNet]]
        set seconds {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend seconds [$inst getName]
                } elseif {[regexp {^(INV|BUF)} $master] && $net eq [[[lindex $flop 0] findITerm QN] getNet]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $seconds] != 1 || ![dict exists $names [lindex $seconds 0]]} {
            error "synchronizer $name: no single second stage ([llength $seconds] found)"
        }
        dict set pairs $name [dict get $names [lindex $seconds 0]]
    }
    return $pairs
}

# Flops without the second stages of the pairs.
proc without_second_stages {flops pairs} {
    set seconds [dict create]
    foreach flop [dict values $pairs] {
        dict set seconds [[lindex $flop 0] getName] 1
    }
    return [lmap flop $flops {expr {[dict exists $seconds [[lindex $flop 0] getName]] ? [continue] : $flop}}]
}

# Put each second stage right behind its first, so that a synchronizer's
# first stage drives no other flop's SI.
proc insert_second_stages {order pairs} {
    set result {}
    foreach flop $order {
        lappend result $flop
        set name [[lindex $flop 0] getName]
        if {[dict exists $pairs $name]} {
            lappend result [dict get $pairs $name]
        }
    }
    return $result
}

# Centre of a port or an instance pin, in microns.
proc pin_centre {term} {
    set box [$term getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Give an output port a net of its own, and remove a tie cell left without
# loads. The RTL ties unstitched scan outputs low.
# Remove a net that drives nothing, with the tie, buffer and inverter cells
# that fed only it, back to the first net that still has a load. Synthesis
# buffers a tied-off scan output, and a buffer left on the port's old net
# would be merged with the chain end when the netlist is written by name.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        if {![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
            odb::dbNet_destroy $input
        } else {
            remove_dead_net $input
        }
    }
}

proc free_output {name net_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_net $old
    }
    set net [odb::dbNet_create $block $net_name]
    $bterm connect $net
    return $net
}

# Connect SI of each flop to the QN of the one before. The last flop reaches
# the end net through a lockup latch that is open while the clock is low,
# because the next segment is clocked by another tree. The latch is placed
# at the end pin (x y in microns), since its output has half a cycle at
# speed and the last flop's path to it a whole one.
proc stitch_chain {flops start_net end_net clock_net latch_name end_x end_y} {
    set block [ord::get_db_block]
    set previous $start_net
    foreach flop $flops {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $latch_name]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect $end_net
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max([dbu $end_x], [$core xMin]), [$core xMax] - [[$latch getMaster] getWidth])}]
    set y [expr {min(max([dbu $end_y], [$core yMin]), [$core yMax] - [[$latch getMaster] getHeight])}]
    $latch setOrigin $x $y
    $latch setPlacementStatus PLACED
    return [llength $flops]
}
