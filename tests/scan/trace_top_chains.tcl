# ============================================================================
# trace_top_chains.tcl : measure top scan chains through the tiles
# ============================================================================

set odb        $::env(SCAN_ODB)
set out        $::env(SCAN_OUT)
set chains     $::env(SCAN_CHAINS)
set tile_table $::env(SCAN_TILE_CHAINS)

# Tile chains as traced in the tile's own database
set tile_chains [dict create]
set file [open $tile_table r]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line chain length inverted latches
    dict set tile_chains $chain [list $length $inverted $latches]
}
close $file

read_db $odb
set block [ord::get_db_block]

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_tile {inst} {
    return [expr {[master_of $inst] eq "bfe_tile"}]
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

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    if {$net eq "NULL"} {
        return "unconnected"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        return [expr {[llength $ports] ? [join $ports ,] : "undriven"}]
    }
    set inst [$driver getInst]
    switch -regexp -- [master_of $inst] {
        {^(BUF|HB|INV)} { return [clock_source [input_net $inst A]] }
        {^ICG}          { return [clock_source [input_net $inst CLK]] }
    }
    return "[$inst getName] ([master_of $inst])"
}

set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[is_tile $inst] ? [$inst getName] : [continue]}
}]]
puts "tiles: [llength $tiles] instances of bfe_tile"

# ----------------------------------------------------------------------------
# Chains, traced back from each scan_out
# ----------------------------------------------------------------------------
# A tile is passed from its scan_out[j] pin to its scan_in[j] pin, and counts
# as the length and polarity of its own chain j.
set on_chain   [dict create]
set tile_used  [dict create]
set summary    {}
set orders     {}
set failures   0

for {set chain 0} {$chain < $chains} {incr chain} {
    set start_port "scan_in\[$chain\]"
    set net      [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops    {}
    set passes   {}
    set latches  0
    set inverted 0
    set length   0
    set clocks   {}
    set reached  ""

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
        set pin    [[$driver getMTerm] getName]
        if {[is_tile $inst]} {
            if {![regexp {^scan_out\[(\d+)\]$} $pin -> tile_chain]
                    || ![dict exists $tile_chains $tile_chain]} {
                set reached "[$inst getName]/$pin"
                break
            }
            set key "[$inst getName] $tile_chain"
            if {[dict exists $tile_used $key]} {
                set reached "loop at [$inst getName] chain $tile_chain"
                break
            }
            dict set tile_used $key $chain
            lappend clocks [clock_source [input_net $inst clk]]
            lassign [dict get $tile_chains $tile_chain] tile_length tile_inverted tile_latches
            lappend passes [list [$inst getName] $tile_chain]
            incr length $tile_length
            incr latches $tile_latches
            set inverted [expr {$inverted ^ $tile_inverted}]
            set net [input_net $inst "scan_in\[$tile_chain\]"]
            continue
        }
        switch -regexp -- $master {
            {^SDFH} {
                if {[dict exists $on_chain [$inst getName]]} {
                    set reached "loop at [$inst getName]"
                    break
                }
                dict set on_chain [$inst getName] $chain
                lappend flops [$inst getName]
                lappend clocks [clock_source [input_net $inst CLK]]
                incr length
                set inverted [expr {!$inverted}]
                set net [input_net $inst SI]
            }
            {^DLL} {
                incr latches
                lappend clocks [clock_source [input_net $inst CLK]]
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
                set reached "[$inst getName] ($master/$pin)"
                break
            }
        }
    }

    # One clock port for every flop, latch and tile of a chain
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk pclk}} {
        puts "chain $chain: clocked by [join $clocks {, }]"
        incr failures
    }
    set clock [lindex $clocks 0]

    set passes [lreverse $passes]
    set order  [lmap pass $passes {lindex $pass 0}]
    set polarity [expr {$inverted ? "inverting" : "non-inverting"}]
    if {$reached ne $start_port} {
        puts "chain $chain: broken after $length flops, reaches $reached instead of $start_port"
        incr failures
    } else {
        set parts [list "[llength $flops] top"]
        if {[llength $passes]} {
            set tile_chain [lindex $passes 0 1]
            lappend parts "[llength $passes] x [lindex [dict get $tile_chains $tile_chain] 0] (tile chain $tile_chain)"
        }
        puts [format "chain %d: %5d flops = %s, %d lockup %s, %s, on %s" \
            $chain $length [join $parts " + "] $latches [expr {$latches == 1 ? "latch" : "latches"}] \
            $polarity $clock]
    }

    # Every tile once, in order of instance name
    if {[llength $passes]} {
        set tile_chain [lindex $passes 0 1]
        if {[lsort -unique [lmap pass $passes {lindex $pass 1}]] ne $tile_chain} {
            puts "chain $chain: passes different chains of the tiles: $passes"
            incr failures
        }
        if {$order ne $tiles} {
            puts "chain $chain: tile order [lmap name $order {regsub -all {\\} $name {}}]"
            incr failures
        }
    }

    lappend summary [list $chain $length $inverted [expr {$clock eq "pclk"}] $latches [llength $flops] [llength $passes]]
    lappend orders [list [lreverse $flops] $passes]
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

# Every chain of every tile on exactly one top chain
set tile_passes [expr {[llength $tiles] * [dict size $tile_chains]}]
puts "tile chains: $tile_passes, on top chains: [dict size $tile_used]"
if {[dict size $tile_used] != $tile_passes} {
    incr failures
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# The stitch means to place each second stage right behind its first stage,
# so that a first stage drives no other flop's SI. The second stage is found
# by its D pin, since synthesis names it after the output. A miss does not
# stop the shift, so it is reported and not counted as a failure.
proc data_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[string match SDFH* [master_of $inst]] && $pin eq "D"} {
            lappend loads [$inst getName]
        } elseif {[regexp {^(BUF|HB|INV)} [master_of $inst]]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend loads {*}[data_loads [$output getNet]]
            }
        }
    }
    return $loads
}

set first_stages 0
set followed 0
foreach row $orders {
    set flops [lindex $row 0]
    foreach name $flops next [lrange $flops 1 end] {
        if {![string match *first_stage* $name]} continue
        incr first_stages
        set seconds [data_loads [[[$block findInst $name] findITerm QN] getNet]]
        if {$next ne "" && $next in $seconds} {
            incr followed
        } else {
            set shown [expr {$next eq "" ? "the chain end" : [regsub -all {\\} $next {}]}]
            puts "synchronizer [regsub -all {\\} $name {}]: SI of $shown, second stage [regsub -all {\\} [lindex $seconds 0] {}]"
        }
    }
}
puts "synchronizer first stages: $first_stages, followed by their second stage: $followed"

# ----------------------------------------------------------------------------
# Scan enable and test mode cones
# ----------------------------------------------------------------------------
# SE of every scan flop and clock gate, and the scan_en and test_mode pins of
# every tile, must be reached from the ports through combinational cells
# alone. A flop or macro output in a cone would change the enable in shift.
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
    } elseif {[[[$driver getInst] getMaster] isBlock]} {
        lappend found "macro [[$driver getInst] getName]"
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

foreach {kind pattern pin allowed} {
    "scan flop"      SDFH*    SE        {scan_en}
    "clock gate"     ICG*     SE        {scan_en test_mode}
    "tile scan_en"   bfe_tile scan_en   {scan_en}
    "tile test_mode" bfe_tile test_mode {test_mode}
} {
    set pins 0
    set reached {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [master_of $inst]]} continue
        incr pins
        set net [input_net $inst $pin]
        if {$net eq "NULL"} {
            puts "$kind [$inst getName]: $pin unconnected"
            incr failures
            continue
        }
        set found [net_sources $net]
        lappend reached {*}$found
        foreach source $found {
            if {$source ni $allowed} {
                puts "$kind [$inst getName]: $pin reached from $source"
                incr failures
            }
        }
    }
    puts "$kind pins: $pins, reached from [lsort -unique $reached]"
    if {$pins == 0} {
        puts "$kind: none found"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------
# write_verilog names a port's net after the port, so another net of that
# name would become a second driver of the port in the netlist.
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
    puts $file [join $row " "]
}
close $file

set file [open $out/chain_order.txt w]
foreach row $summary order $orders {
    set chain [lindex $row 0]
    set position 0
    foreach name [lindex $order 0] {
        puts $file "$chain [incr position] $name"
    }
    foreach pass [lindex $order 1] {
        puts $file "$chain tile [join $pass " chain "]"
    }
}
close $file

write_verilog $out/bfe_top.v

if {$failures} {
    puts "SCAN TRACE FAIL: $failures"
    exit 1
}
puts "SCAN TRACE PASS"
exit 0
