# ============================================================================
# scan_reorder.tcl : scan chains reordered along the clock tree
# ============================================================================

# A link between flops of one clock leaf shares the whole clock path and needs
# no hold repair. A link between leaves loses the part of the path that the
# two flops do not share, and needs more where the second is clocked later. The
# chains stitched at placement are therefore regrouped by leaf once the tree
# is built, and the leaves ordered so that few links cross and most crossings
# run from a later leaf to an earlier one. Needs scan_stitch.tcl.
set reorder_wire_step    20.0     ;# microns of link wire worth one hold buffer
set reorder_buffer_step   9.0     ;# ps of hold that one BUFx2 adds at FF
set reorder_hold_margin  10.0     ;# ps, the margin of the flow's hold repair
set reorder_latch_need   18.0     ;# ps of hold need above which a link gets a latch
set reorder_ocv           0.07    ;# ps of hold lost per ps of clock path not shared
set reorder_group_band    2.0     ;# squared band height over the area per flop of a leaf

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sta_pin {inst pin} {
    return [sta::find_pin "[$inst getName]/$pin"]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Location of what drives a net: a cell, a block pin or a port.
proc source_point {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        if {[[[$driver getInst] getMaster] isBlock]} {
            return [pin_centre $driver]
        }
        return [inst_centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        return [pin_centre $bterm]
    }
    error "net [$net getName] has no driver"
}

# A chain traced back from its end latch: the net at the first flop's SI and
# the flops in shift order as {inst x y}. Buffers, inverters and lockup
# latches on a link are passed, a block pin or a port ends the chain.
proc chain_flops {latch} {
    set flops {}
    set seen [dict create]
    set head [[$latch findITerm D] getNet]
    set net $head
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
            return [list $head [lreverse $flops]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -regexp -- $master {
            {^SDFH} {
                if {[dict exists $seen [$inst getName]]} {
                    error "chain of [$latch getName]: loop at [$inst getName]"
                }
                dict set seen [$inst getName] 1
                lappend flops [list $inst {*}[inst_centre $inst]]
                set net [[$inst findITerm SI] getNet]
                set head $net
            }
            {^DLL} {
                set net [[$inst findITerm D] getNet]
            }
            {^(BUF|HB|INV)} {
                set net [[$inst findITerm A] getNet]
            }
            default {
                error "chain of [$latch getName]: [$inst getName] ($master) on a link"
            }
        }
    }
    error "chain of [$latch getName]: unconnected after [llength $flops] flops"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Path from a clock net up to the root as {net arrival} pairs, with the
# earliest arrival of the session's corners (FF) at the pin that drives each
# net. The first clock gate on the way is kept in clock_gate_of.
proc clock_ancestry {net} {
    global clock_ancestry_of clock_gate_of
    set name [$net getName]
    if {[info exists clock_ancestry_of($name)]} {
        return $clock_ancestry_of($name)
    }
    set driver [net_driver $net]
    set ancestry [list [list $name 0.0]]
    set clock_gate_of($name) ""
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set arrival [get_property [sta_pin $inst [[$driver getMTerm] getName]] arrival_min_rise]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set ancestry [list [list $name $arrival]]
        if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master] && [[$inst findITerm $input] getNet] ne "NULL"} {
            set parent [[$inst findITerm $input] getNet]
            lappend ancestry {*}[clock_ancestry $parent]
            set clock_gate_of($name) [expr {[string match ICG* $master] ? [$inst getName] : $clock_gate_of([$parent getName])}]
        }
    }
    set clock_ancestry_of($name) $ancestry
    return $ancestry
}

# FF arrival of the path point that two leaves share last.
proc shared_arrival {leaf other} {
    global clock_ancestry_of
    set names [dict create]
    foreach entry $clock_ancestry_of($other) {
        dict set names [lindex $entry 0] 1
    }
    foreach entry $clock_ancestry_of($leaf) {
        if {[dict exists $names [lindex $entry 0]]} {
            return [lindex $entry 1]
        }
    }
    return 0.0
}

# Hold need of a link from a flop clocked at arrival a_from on one leaf to a
# flop clocked at a_to on another, less the spare of a link at equal arrival.
proc link_need {from_leaf from_arrival to_leaf to_arrival spare} {
    global reorder_ocv
    if {$from_leaf eq $to_leaf} {
        return 0.0
    }
    set shared [shared_arrival $from_leaf $to_leaf]
    return [expr {$to_arrival - $from_arrival + $reorder_ocv * ($from_arrival + $to_arrival - 2 * $shared) - $spare}]
}

# A link whose need passes the latch's gets a latch, worth two buffers.
proc hold_buffers {need} {
    global reorder_buffer_step reorder_latch_need
    if {$need <= 0} {
        return 0
    }
    return [expr {min(ceil($need / $reorder_buffer_step), ceil($reorder_latch_need / $reorder_buffer_step))}]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Groups start in a U through their centres and are then improved by moving
# one to three neighbouring groups, either way round, to the place where the
# sum of link wire and estimated hold buffers is least. The cost array holds
# that sum for every ordered pair of groups, with "start" and "end" for the
# chain's ends.
proc path_cost {ids cost_name} {
    upvar $cost_name cost
    set total 0.0
    foreach from [lrange $ids 0 end-1] to [lrange $ids 1 end] {
        set total [expr {$total + $cost($from,$to)}]
    }
    return $total
}

proc improve_order {order cost_name} {
    upvar $cost_name cost
    for {set pass 0} {$pass < 50} {incr pass} {
        set moved 0
        foreach length {1 2 3} {
            for {set index 0} {$index + $length <= [llength $order]} {incr index} {
                set run [lrange $order $index [expr {$index + $length - 1}]]
                set rest [lreplace $order $index [expr {$index + $length - 1}]]
                set padded [concat start $order end]
                set before [lindex $padded $index]
                set after [lindex $padded [expr {$index + $length + 1}]]
                set forward [path_cost $run cost]
                set backward [path_cost [lreverse $run] cost]
                set gain [expr {$cost($before,[lindex $run 0]) + $cost([lindex $run end],$after)
                                - $cost($before,$after) + $forward}]
                set padded [concat start $rest end]
                set best 1e-6
                set best_order {}
                for {set place 0} {$place <= [llength $rest]} {incr place} {
                    set left [lindex $padded $place]
                    set right [lindex $padded [expr {$place + 1}]]
                    foreach candidate [list $run [lreverse $run]] inner [list $forward $backward] {
                        set saved [expr {$gain - ($cost($left,[lindex $candidate 0]) + $cost([lindex $candidate end],$right)
                                                  - $cost($left,$right) + $inner)}]
                        if {$saved > $best} {
                            set best $saved
                            set best_order [linsert $rest $place {*}$candidate]
                        }
                    }
                }
                if {[llength $best_order]} {
                    set order $best_order
                    incr moved
                }
            }
        }
        if {!$moved} break
    }
    return $order
}

# Flops of one leaf in a snake through bands sized to the leaf's spread,
# turned so that it starts nearest the point where the chain arrives.
proc order_leaf {flops from} {
    global row_height reorder_group_band
    set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -real [lmap flop $flops {lindex $flop 2}]]
    set area [expr {([lindex $xs end] - [lindex $xs 0] + 1.0) * ([lindex $ys end] - [lindex $ys 0] + 1.0)}]
    set band [expr {max(4 * $row_height, sqrt($reorder_group_band * $area / [llength $flops]))}]
    set best {}
    foreach upward {1 0} {
        set order [snake $flops $band $upward]
        foreach candidate [list $order [lreverse $order]] {
            set reach [distance $from [lrange [lindex $candidate 0] 1 2]]
            if {![llength $best] || $reach < $best_reach} {
                set best $candidate
                set best_reach $reach
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Each SI and the end latch's D is connected to the QN net of the flop
# before. A buffer left driving nothing is removed with its net.
proc connect_chain {head flops latch} {
    set released {}
    set previous $head
    foreach flop $flops {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne $previous} {
            lappend released [[$si getNet] getName]
            $si disconnect
            $si connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    set d [$latch findITerm D]
    if {[$d getNet] ne $previous} {
        lappend released [[$d getNet] getName]
        $d disconnect
        $d connect $previous
    }
    foreach name [lsort -unique $released] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} {
            remove_dead_net $net
        }
    }
}

# A lockup latch between two flops, clocked from the first flop's leaf and
# placed beside it. It holds the first flop's bit over the rising edge, so
# the second flop sees it half a cycle later whatever their skew.
proc insert_lockup {from to name} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_q]
    set si [$to findITerm SI]
    $si disconnect
    $si connect $net
    [$latch findITerm D] connect [[$from findITerm QN] getNet]
    [$latch findITerm Q] connect $net
    [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
    $latch setLocation {*}[$from getLocation]
    $latch setPlacementStatus PLACED
    return $latch
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc hold_slack {inst pin} {
    set slack [get_property [sta_pin $inst $pin] slack_min]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e9
    }
    return $slack
}

# Leaf and gate crossings and link wire over the flops of a chain in shift
# order, and the SI and latch D pins below the hold margin with their summed
# need. The first flop's SI is left out, since its hold is set by the port
# or the tile before it.
proc chain_figures {flops latch} {
    global clock_gate_of reorder_hold_margin
    set leaves 0
    set gates 0
    set wire 0.0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        set from_leaf [[[[lindex $from 0] findITerm CLK] getNet] getName]
        set to_leaf [[[[lindex $to 0] findITerm CLK] getNet] getName]
        if {$from_leaf ne $to_leaf} {
            incr leaves
        }
        if {$clock_gate_of($from_leaf) ne $clock_gate_of($to_leaf)} {
            incr gates
        }
        set wire [expr {$wire + [distance [lrange $from 1 2] [lrange $to 1 2]]}]
    }

    set pins [list [list $latch D]]
    foreach flop [lrange $flops 1 end] {
        set inst [lindex $flop 0]
        lappend pins [list $inst SI]
        set driver [net_driver [[$inst findITerm SI] getNet]]
        if {$driver ne "NULL" && [string match DLL* [[[$driver getInst] getMaster] getName]]} {
            lappend pins [list [$driver getInst] D]
        }
    }
    set short 0
    set need 0.0
    foreach pin $pins {
        set slack [hold_slack {*}$pin]
        if {$slack < $reorder_hold_margin} {
            incr short
            set need [expr {$need + $reorder_hold_margin - $slack}]
        }
    }
    return [list $leaves $gates [expr {round($wire)}] $short [expr {round($need)}]]
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------
proc scan_flop_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort $names]
}

proc clock_arrival {inst} {
    return [get_property [sta_pin $inst CLK] arrival_min_rise]
}

# Regroup one chain by clock leaf and connect it again. A synchronizer's
# second stage stays right behind its first stage, so no chain ends on a
# first stage.
proc reorder_chain {latch head flops spare} {
    global reorder_wire_step
    set pairs [synchronizer_pairs $flops]
    set units [without_second_stages $flops $pairs]

    set leaves [dict create]
    foreach unit $units {
        set net [[[lindex $unit 0] findITerm CLK] getNet]
        clock_ancestry $net
        dict lappend leaves [$net getName] $unit
    }
    set names [dict keys $leaves]
    set centres {}
    set mean_arrivals {}
    foreach name $names {
        set group [dict get $leaves $name]
        set arrivals [lmap unit $group {clock_arrival [lindex $unit 0]}]
        lappend centres [list [tcl::mathop::/ [tcl::mathop::+ {*}[lmap unit $group {lindex $unit 1}]] [llength $group]] \
                              [tcl::mathop::/ [tcl::mathop::+ {*}[lmap unit $group {lindex $unit 2}]] [llength $group]]]
        lappend mean_arrivals [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }

    set end_leaf [[[$latch findITerm CLK] getNet] getName]
    clock_ancestry [[$latch findITerm CLK] getNet]
    set end_arrival [get_property [sta_pin $latch CLK] arrival_min_rise]
    set start_point [source_point $head]
    set end_point [inst_centre $latch]
    set count [llength $names]
    for {set from 0} {$from < $count} {incr from} {
        set cost(start,$from) [expr {[distance $start_point [lindex $centres $from]] / $reorder_wire_step}]
        set need [link_need [lindex $names $from] [lindex $mean_arrivals $from] $end_leaf $end_arrival $spare]
        set cost($from,end) [expr {[distance [lindex $centres $from] $end_point] / $reorder_wire_step + [hold_buffers $need]}]
        for {set to 0} {$to < $count} {incr to} {
            if {$from == $to} continue
            set need [link_need [lindex $names $from] [lindex $mean_arrivals $from] \
                                [lindex $names $to] [lindex $mean_arrivals $to] $spare]
            set cost($from,$to) [expr {[distance [lindex $centres $from] [lindex $centres $to]] / $reorder_wire_step
                                       + [hold_buffers $need]}]
        }
    }
    set cost(start,end) 0.0

    set index -1
    set order [u_order [lmap centre $centres {list [incr index] {*}$centre}] 10.0]
    set order [improve_order [lmap entry $order {lindex $entry 0}] cost]

    set stitched {}
    set from $start_point
    foreach index $order {
        set group [order_leaf [dict get $leaves [lindex $names $index]] $from]
        lappend stitched {*}$group
        set from [lrange [lindex $group end] 1 2]
    }
    set stitched [insert_second_stages $stitched $pairs]
    connect_chain $head $stitched $latch
    return [list $stitched $count]
}

# Every chain that ends in a latch named scan_lockup_<chain> is reordered.
# The hold spare of a link at equal arrival is measured on the chains as
# stitched, as the median over their links between leaves.
proc reorder_scan_chains {} {
    global reorder_hold_margin reorder_ocv reorder_latch_need max_displacement
    set block [ord::get_db_block]
    set scan_names [scan_flop_names]
    estimate_parasitics -placement

    # Chains as stitched
    set chains {}
    for {set chain 0} {[set latch [$block findInst scan_lockup_$chain]] ne "NULL"} {incr chain} {
        lassign [chain_flops $latch] head flops
        lappend chains [list $chain $latch $head $flops]
    }
    if {![llength $chains]} {
        error "no chain ends in a latch named scan_lockup_0"
    }
    set names {}
    foreach entry $chains {
        lappend names {*}[lmap flop [lindex $entry 3] {[lindex $flop 0] getName}]
    }
    if {[lsort $names] ne $scan_names} {
        error "chains as stitched hold [llength $names] flops, [llength [lsort -unique $names]] of them once, of [llength $scan_names] scan flops"
    }

    # Spare and figures as stitched
    set spares {}
    set before [dict create]
    foreach entry $chains {
        lassign $entry chain latch head flops
        foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
            set from_net [[[lindex $from 0] findITerm CLK] getNet]
            set to_net [[[lindex $to 0] findITerm CLK] getNet]
            clock_ancestry $from_net
            clock_ancestry $to_net
            if {$from_net eq $to_net} continue
            set from_arrival [clock_arrival [lindex $from 0]]
            set to_arrival [clock_arrival [lindex $to 0]]
            set shared [shared_arrival [$from_net getName] [$to_net getName]]
            lappend spares [expr {[hold_slack [lindex $to 0] SI] + $to_arrival - $from_arrival
                                  + $reorder_ocv * ($from_arrival + $to_arrival - 2 * $shared)}]
        }
        dict set before $chain [chain_figures $flops $latch]
    }
    set spare 0.0
    if {[llength $spares]} {
        set spares [lsort -real $spares]
        set spare [expr {[lindex $spares [expr {[llength $spares] / 2}]] - $reorder_hold_margin}]
    }
    puts [format "scan reorder: %d links between leaves as stitched, spare at equal arrival %.1f ps" [llength $spares] $spare]

    # New order
    set after [dict create]
    foreach entry $chains {
        lassign $entry chain latch head flops
        lassign [reorder_chain $latch $head $flops $spare] stitched groups
        dict set after $chain [list $stitched $groups]
    }

    # Lockup latches where the need is large, never behind a synchronizer's
    # first stage
    estimate_parasitics -placement
    set added [dict create]
    foreach entry $chains {
        set chain [lindex $entry 0]
        set stitched [lindex [dict get $after $chain] 0]
        set index 0
        dict set added $chain 0
        foreach from [lrange $stitched 0 end-1] to [lrange $stitched 1 end] {
            if {[string match *first_stage* [[lindex $from 0] getName]]} continue
            set need [expr {$reorder_hold_margin - [hold_slack [lindex $to 0] SI]}]
            if {$need > $reorder_latch_need} {
                insert_lockup [lindex $from 0] [lindex $to 0] scan_lockup_${chain}_[incr index]
                dict incr added $chain
            }
        }
    }
    if {[tcl::mathop::+ {*}[dict values $added]]} {
        detailed_placement -max_displacement $max_displacement
    }
    estimate_parasitics -placement

    # Check and report
    set names {}
    puts [format "%-5s %6s %6s %16s %16s %16s %16s %16s %7s" chain flops leaves "leaf crossings" "gate crossings" \
        "link wire (um)" "hold pins short" "hold need (ps)" latches]
    foreach entry $chains {
        lassign $entry chain latch head flops
        lassign [chain_flops $latch] head traced
        if {[llength $traced] != [llength $flops]} {
            error "chain $chain: [llength $traced] flops after reordering, [llength $flops] before"
        }
        lappend names {*}[lmap flop $traced {[lindex $flop 0] getName}]
        lassign [dict get $before $chain] leaves_before gates_before wire_before short_before need_before
        lassign [chain_figures $traced $latch] leaves_after gates_after wire_after short_after need_after
        puts [format "%-5d %6d %6d %7d -> %-5d %7d -> %-5d %7d -> %-5d %7d -> %-5d %7d -> %-5d %7d" \
            $chain [llength $traced] [lindex [dict get $after $chain] 1] $leaves_before $leaves_after \
            $gates_before $gates_after $wire_before $wire_after $short_before $short_after $need_before $need_after \
            [dict get $added $chain]]
    }
    if {[lsort $names] ne $scan_names} {
        set counts [dict create]
        foreach name $names {
            dict incr counts $name
        }
        set doubled [llength [lmap {name count} $counts {expr {$count > 1 ? $name : [continue]}}]]
        error "after reordering [llength $names] flops are on chains, $doubled of them more than once, of [llength $scan_names] scan flops"
    }
}
