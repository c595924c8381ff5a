# ============================================================================
# trace_chains.tcl : measure tile scan chains and write the netlist
# ============================================================================

set odb      $::env(SCAN_ODB)
set out      $::env(SCAN_OUT)
set chains   $::env(SCAN_CHAINS)

read_db $odb
set block [ord::get_db_block]

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Output pin that drives a net, or NULL where only a port drives it
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# Chains, traced back from each scan_out
# ----------------------------------------------------------------------------
# A chain may only pass scan flops (SI), lockup latches (D), buffers and
# inverters. Anything else on the way means the chain is broken.
set on_chain [dict create]
set summary  {}
set orders   {}
set failures 0

for {set chain 0} {$chain < $chains} {incr chain} {
    set start_port "scan_in\[$chain\]"
    set net     [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops   {}
    set latches 0
    set inverted 0
    set reached ""

    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set reached [$bterm getName]
                }
            }
            break
        }
        set inst   [$driver getInst]
        set master [master_of $inst]
        switch -regexp -- $master {
            {^SDFH} {
                if {[dict exists $on_chain [$inst getName]]} {
                    set reached "loop at [$inst getName]"
                    break
                }
                dict set on_chain [$inst getName] $chain
                lappend flops [$inst getName]
                set inverted [expr {!$inverted}]
                set net [input_net $inst SI]
            }
            {^DLL} {
                incr latches
                set net [input_net $inst D]
            }
            {^(BUF|HB)} {
                set net [input_net $inst A]
            }
            {^INV} {
                set inverted [expr {!$inverted}]
                set net [input_net $inst A]
            }
            default {
                set reached "[$inst getName] ($master)"
                break
            }
        }
    }

    set length [llength $flops]
    if {$reached ne $start_port} {
        puts "chain $chain: broken after $length flops, reaches $reached instead of $start_port"
        incr failures
    } else {
        puts [format "chain %d: %4d flops, %d lockup %s, %s" $chain $length $latches \
            [expr {$latches == 1 ? "latch" : "latches"}] [expr {$inverted ? "inverting" : "non-inverting"}]]
    }
    lappend summary [list $chain $length $inverted $latches \
        [lindex $flops end] [lindex $flops 0]]
    lappend orders [lreverse $flops]
}

# Every scan flop on exactly one chain
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [master_of $inst]]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            lappend off_chain [$inst getName]
        }
    }
}
puts "scan flops: $scan_flops, on chains: [dict size $on_chain]"
if {[llength $off_chain]} {
    puts "not on any chain: [llength $off_chain], first [lrange $off_chain 0 4]"
    incr failures
}

# ----------------------------------------------------------------------------
# Scan enable cones
# ----------------------------------------------------------------------------
# Every SE pin of a scan flop and a clock gate must be reached from the
# scan_en and test_mode pins through combinational cells alone. A flop in
# that cone is itself on a chain and would leave shift whenever a 0 passes it.
set sources [dict create]

proc net_sources {net} {
    global sources
    set name [$net getName]
    if {[dict exists $sources $name]} {
        return [dict get $sources $name]
    }
    dict set sources $name {}
    set found {}
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
            lappend found [$bterm getName]
        }
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [master_of [$driver getInst]]]} {
        lappend found "flop [[$driver getInst] getName]"
    } elseif {[string match TIE* [master_of [$driver getInst]]]} {
        lappend found "tie [[$driver getInst] getName]"
    } else {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend found {*}[net_sources [$iterm getNet]]
            }
        }
    }
    set found [lsort -unique $found]
    dict set sources $name $found
    return $found
}

foreach {kind pattern allowed} {
    "scan flop"  SDFH* {scan_en}
    "clock gate" ICG*  {scan_en test_mode}
} {
    set pins 0
    set reached {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [master_of $inst]]} continue
        incr pins
        set net [input_net $inst SE]
        if {$net eq "NULL"} {
            puts "$kind [$inst getName]: SE unconnected"
            incr failures
            continue
        }
        set found [net_sources $net]
        lappend reached {*}$found
        foreach source $found {
            if {$source ni $allowed} {
                puts "$kind [$inst getName]: SE reached from $source"
                incr failures
            }
        }
    }
    puts "$kind SE pins: $pins, reached from [lsort -unique $reached]"
}

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------
# write_verilog names a port's net after the port. Another net that already
# carries the port's name then becomes a second driver of the port in the
# netlist, although the database keeps the two apart.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        puts "port $name: a second net of that name is driven by [$inst getName] ([master_of $inst])"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Chain table and netlist
# ----------------------------------------------------------------------------
set file [open $out/chains.txt w]
foreach row $summary {
    puts $file [format "%d %d %d %d %s %s" {*}$row]
}
close $file

set file [open $out/chain_flops.txt w]
foreach row $summary order $orders {
    set position 0
    foreach name $order {
        puts $file "[lindex $row 0] [incr position] $name"
    }
}
close $file

write_verilog $out/bfe_tile.v

if {$failures} {
    puts "SCAN TRACE FAIL: $failures"
    exit 1
}
puts "SCAN TRACE PASS"
exit 0
