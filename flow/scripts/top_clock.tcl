# ============================================================================
# top_clock.tcl : clock sink groups and arrivals of bfe_top
# ============================================================================

# ----------------------------------------------------------------------------
# Tile latency from the views
# ----------------------------------------------------------------------------
# The views give the clock latency of the tile's registers as the
# min_clock_tree_path and max_clock_tree_path arcs of its clk pin. Rise
# values, in ps.
proc tile_clock_latency {corner} {
    global tile_views
    set view [open $tile_views/bfe_tile_[string tolower $corner].lib]
    set text [read $view]
    close $view
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "$tile_views/bfe_tile_[string tolower $corner].lib has no ${side}_clock_tree_path on clk"
        }
        dict set latency $side $value
    }
    return $latency
}

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
# Registers behind a net, within depth gates. Buffers and inverters are not
# counted, so that repair and hold buffers leave the groups as they were.
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc registers_across {net direction depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {$direction eq "after" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
            continue
        }
        if {[[$inst getMaster] isBlock]} continue
        set next [expr {[is_buffer $inst] ? $depth : $depth - 1}]
        if {$next < 0} continue
        foreach other [$inst getITerms] {
            if {($direction eq "after" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                lappend found {*}[registers_across [$other getNet] $direction $next]
            }
        }
    }
    return $found
}

# Registers that launch into a tile input or capture a tile output. Chain
# ends, scan enable and test mode are left out, since they are timed in
# shift mode and reach the lockup latches.
proc tile_interface_registers {} {
    global tile_master
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [string match scan_* $pin] || $pin in {clk test_mode}} continue
            if {[$iterm isInputSignal]} {
                set registers [registers_across $net before 4]
            } elseif {[$iterm isOutputSignal]} {
                set registers [registers_across $net after 12]
            } else {
                continue
            }
            foreach register $registers {
                dict set found [$register getName] $register
            }
        }
    }
    return $found
}

# Registers at the given ports, by name: those that a port reaches, or that
# drive it, through at most two gates. A port that reaches more than two
# registers is not registered at its pin and is left out.
proc port_register_names {names} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach name $names {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "after" : "before"}]
        set registers [lsort -unique [registers_across $net $direction 2]]
        if {[llength $registers] > 0 && [llength $registers] <= 2} {
            foreach inst $registers {
                dict set found [$inst getName] 1
            }
        }
    }
    return $found
}

# Gated registers that feed the data input of a tile interface register, such
# as the broadcast register in front of the column copies.
proc gated_feeders {targets} {
    set found [dict create]
    foreach target [dict values $targets] {
        set net [[$target findITerm D] getNet]
        if {$net eq "NULL"} continue
        foreach register [registers_across $net before 4] {
            if {![dict exists $targets [$register getName]] && [driving_clock_gate $register] ne ""} {
                dict set found [$register getName] $register
            }
        }
    }
    return $found
}

# The clock gate in front of an instance's clock pin, through the buffers
# of a built tree, or an empty string.
proc driving_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Nets of a clock tree below a net, through buffers and inverters, the
# given net included.
proc clock_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend nets {*}[clock_tree_nets [$out getNet]]
            }
        }
    }
    return $nets
}

# The array interface is every register that launches into a tile or
# captures from one, with the broadcast register that feeds the column
# copies. A clock gate in front of any of them takes its whole bank along.
# Returns the registers and the gates, each a dict by name.
proc array_interface {} {
    set interface [tile_interface_registers]
    set interface [dict merge $interface [gated_feeders $interface]]
    set gates [dict create]
    foreach register [dict values $interface] {
        set gate [driving_clock_gate $register]
        if {$gate ne ""} {
            dict set gates [$gate getName] $gate
        }
    }
    foreach gate [dict values $gates] {
        foreach net [clock_tree_nets [[$gate findITerm GCLK] getNet]] {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                    dict set interface [[$iterm getInst] getName] [$iterm getInst]
                }
            }
        }
    }
    return [list $interface $gates]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Late rising arrival of the clock at each pin at one corner, in ps.
proc clock_arrivals {pins corner} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set worst ""
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) } [$path tag] -> scene] || $scene ne $corner} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$worst eq "" || $time > $worst} {
                set worst $time
            }
        }
        $paths finish
        if {$worst eq ""} {
            error "no clock arrival at [get_full_name $pin] at $corner"
        }
        lappend arrivals $worst
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One line a group: count, earliest, mean and latest arrival.
proc arrival_line {name arrivals} {
    return [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f" $name [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}

proc report_figures {name corners} {
    foreach corner $corners {
        set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
        puts [format "%-16s %-4s setup %8.1f ps  tns %9.3f ns  hold %8.1f ps" $name $corner \
            [worst_slack $corner max] [expr {[sta::time_sta_ui $tns] / 1000.0}] [worst_slack $corner min]]
    }
}

# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------
# Late rising arrival of each group of clock sinks at each corner. The tiles'
# registers are their clock pin's arrival plus the view's latency.
proc report_clock_groups {file corners} {
    global tile_master
    lassign [array_interface] interface gates
    set ports [port_register_names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} continue
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        if {$clock eq "clk"} {
            dict lappend groups all $pin
        }
        if {$clock eq "pclk"} {
            dict lappend groups pclk $pin
        } elseif {[dict exists $interface [$inst getName]]} {
            dict lappend groups interface $pin
        } else {
            dict lappend groups early $pin
            if {[dict exists $ports [$inst getName]]} {
                dict lappend groups port $pin
            }
            if {[string match u_passthru* [$inst getName]]} {
                dict lappend groups passthru $pin
            }
        }
    }
    foreach cell [get_cells *] {
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {![$master isBlock]} continue
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
        if {[$master getName] eq $tile_master} {
            dict lappend groups tile $pin
        } else {
            dict lappend groups sram $pin
        }
    }

    set channel [open $file w]
    foreach corner $corners {
        set latency [tile_clock_latency $corner]
        puts $channel [format "%s, tile latency from the view %.1f to %.1f ps" $corner [dict get $latency min] [dict get $latency max]]
        puts $channel [format "%-28s %6s %9s %9s %9s %9s" group sinks min_ps mean_ps max_ps spread_ps]
        set tile_arrivals [clock_arrivals [dict get $groups tile] $corner]
        foreach {key name} {early "early branch registers" port "port registers" passthru "pass-through registers"
                            sram "SRAM clock pins" tile "tile clock pins" interface "array interface registers"
                            pclk "pclk registers"} {
            if {![dict exists $groups $key]} {
                error "no clock sinks in group $key"
            }
            set arrivals [clock_arrivals [dict get $groups $key] $corner]
            puts $channel [arrival_line $name $arrivals]
            dict set means $key [mean $arrivals]
            if {$key eq "tile"} {
                set inside [concat [lmap time $arrivals {expr {$time + [dict get $latency min]}}] \
                                   [lmap time $arrivals {expr {$time + [dict get $latency max]}}]]
                puts $channel [arrival_line "tile registers (view)" $inside]
                dict set means inside [mean $inside]
            }
        }
        puts $channel [format "%-28s %9.1f ps" "interface minus tile regs" [expr {[dict get $means interface] - [dict get $means inside]}]]
        set clock_mean [mean [clock_arrivals [dict get $groups all] $corner]]
        puts $channel [format "%-28s %9.1f ps" "port regs minus clk mean" [expr {[dict get $means port] - $clock_mean}]]
        set widest [tcl::mathfunc::max {*}[lmap time [clock_arrivals [dict get $groups port] $corner] {
            expr {abs($time - $clock_mean)}
        }]]
        puts $channel [format "%-28s %9.1f ps" "port regs, widest from mean" $widest]
        puts $channel ""
    }
    set slews [lmap pin [all_registers -clock_pins] {get_property $pin slew_max}]
    set over [llength [lmap slew $slews {expr {$slew > 60.0 ? $slew : [continue]}}]]
    puts $channel [format "clock pin slew, worst corner: %.1f ps at most, %d of %d pins over 60 ps" \
        [tcl::mathfunc::max {*}$slews] $over [llength $slews]]
    close $channel
    puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Clock buffers by location
# ----------------------------------------------------------------------------
# A buffer at a point (microns) that takes the given loads off a net.
# Returns the buffer's instance name and its output net, as the timer and
# the database name them.
proc clock_buffer {net loads cell name x y} {
    set buffer [insert_buffer -net $net -load_pins $loads -buffer_cell $cell -location [list $x $y] \
        -buffer_name $name -net_name ${name}_out]
    set inst [sta::sta_to_db_inst $buffer]
    $inst setPlacementStatus FIRM
    return [list [get_full_name $buffer] [[[$inst findITerm Y] getNet] getName]]
}

# Buffers spread evenly along a path of points from a net to its loads, at
# most one step apart, the last on the last point. Returns the last
# buffer's name and output net.
proc clock_path {net loads cell name points step} {
    set lengths {}
    set total 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend lengths $length
        set total [expr {$total + $length}]
    }
    set count [expr {max(1, int(ceil($total / $step - 1e-6)))}]
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$total * $index / $count}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] length $lengths {
            if {$along <= $length + 1e-6 || $to eq [lindex $points end]} break
            set along [expr {$along - $length}]
        }
        set part [expr {$length > 0 ? min(1.0, $along / $length) : 1.0}]
        set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $part}]
        set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $part}]
        lassign [clock_buffer $net $loads $cell ${name}_$index $x $y] buffer net
    }
    return [list $buffer $net]
}

proc pin_names {pins} {
    return [lmap pin $pins {get_full_name $pin}]
}

proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc pin_centroid {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_location $pin] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [mean $xs] [mean $ys]]
}

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
# Register clock pins below a net, through buffers and clock gates, and the
# tile clock pins on it.
proc sinks_below {net} {
    global clock_pins
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_pins [$inst getName]]} {
            lappend found [dict get $clock_pins [$inst getName]]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[sinks_below [$out getNet]]
                }
            }
        }
    }
    return $found
}

# Clock pins of registers, tiles and SRAMs by instance name, as the timer
# names them.
proc map_clock_pins {} {
    global clock_pins
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            dict set clock_pins [$inst getName] [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
        }
    }
}

# Mean arrival below a tap at one corner, a tap being its buffer's name.
proc tap_arrival {tap {corner SS}} {
    set net [[[sta::sta_to_db_inst [get_cells $tap]] findITerm Y] getNet]
    return [mean [clock_arrivals [sinks_below $net] $corner]]
}

# Latest tap at each corner, as a dict.
proc latest_tap {taps corners} {
    foreach corner $corners {
        dict set latest $corner [tcl::mathfunc::max {*}[lmap tap $taps {tap_arrival $tap $corner}]]
    }
    return $latest
}

# Delay buffers in front of each tap, as many as bring its mean arrival
# nearest the target at every corner, the largest weighted miss over the
# corners being the one that counts. A delay buffer adds about 27 ps at SS
# and 16 ps at FF, a ratio that the wires and the tiles do not share, so a
# tap that needs many of them can be balanced at one corner only. The early
# branch is weighted to SS, where its spread is widest, since the port
# registers are held to the mean arrival within the same 50 ps at every
# corner. A tap already later than the target is left.
set delay_steps {SS 27.3 TT 19.0 FF 15.7}

proc delay_count {lags {weights {}}} {
    global delay_steps
    set best 0
    set best_miss ""
    for {set count 0} {$count <= 40} {incr count} {
        set miss [tcl::mathfunc::max {*}[lmap {corner lag} $lags {
            expr {([dict exists $weights $corner] ? [dict get $weights $corner] : 1.0)
                  * abs($lag - $count * [dict get $delay_steps $corner])}
        }]]
        if {$best_miss eq "" || $miss < $best_miss} {
            set best $count
            set best_miss $miss
        }
    }
    return $best
}

proc balance_taps {taps targets cell name {weights {}}} {
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        set done 1
        foreach tap $taps {
            set lags [dict map {corner target} $targets {expr {$target - [tap_arrival $tap $corner]}}]
            set count [delay_count $lags $weights]
            for {set index 0} {$index < $count} {incr index} {
                lassign [pin_location [get_pins $tap/A]] x y
                set pin [get_full_name [get_pins $tap/A]]
                insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $tap/A]]] -load_pins [list $pin] \
                    -buffer_cell $cell -location [list $x [expr {$y - 1.0}]] -buffer_name ${name}_delay -net_name ${name}_delay_out
                incr added
                set done 0
            }
        }
        estimate_parasitics -placement
        if {$done} break
    }
    return $added
}

# Shift a dict of targets by corner by another dict, with a sign.
proc shift_targets {targets offsets {sign 1}} {
    return [dict map {corner target} $targets {expr {$target + $sign * [dict get $offsets $corner]}}]
}
