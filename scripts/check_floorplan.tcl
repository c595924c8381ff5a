# ============================================================================
# check_floorplan.tcl : placed database against the floorplan and scan plan
# ============================================================================
#
# openroad -exit scripts/check_floorplan.tcl, with CHECK_LEVEL (bfe_tile or
# bfe_top) and CHECK_DB set. Reads the level's flow settings and exits 1 on
# any broken rule.

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
source flow/$level/settings.tcl
read_db $database

set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set failures {}

proc fail {rule text} {
    lappend ::failures "$rule: $text"
    puts "FAIL  $rule: $text"
}

proc pass {rule text} {
    puts "pass  $rule: $text"
}

proc um {value} {
    return [expr {double($value) / $::units}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {$area / $core_area}]
set text [format "%.1f%% of %.0f um2 (planned %.0f%%, at most %.0f%%)" \
    [expr {100 * $placed}] $core_area [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
if {$placed < $utilization - 0.01 || $placed > $utilization_max} {
    fail utilization $text
} else {
    pass utilization $text
}

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $blocks {
    set name [$inst getName]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        fail keepout "$name has no halo"
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    if {[um [$halo xMin]] < $macro_halo - 0.001} {
        fail keepout "$name has a halo of [um [$halo xMin]] um, below $macro_halo"
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            fail keepout "row [$row getName] enters the halo of $name"
            break
        }
    }
}
if {![llength $blocks]} {
    pass keepout "no blocks at this level"
} elseif {![llength [lsearch -all $failures keepout:*]]} {
    pass keepout "[llength $blocks] blocks have their halo and no row inside it"
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
proc pin_place {bterm} {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        return {}
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set die $::die
    set side inside
    if {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    }
    return [list $side [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Expected side and layer of each signal pin, and where along the edge.
proc expected_place {name} {
    global level pin_layer pin_side south_layer side_layer
    if {$level eq "bfe_tile"} {
        return [list $pin_side $pin_layer]
    }
    switch -glob -- $name {
        pt_in*  { return [list west $side_layer] }
        pt_out* { return [list east $side_layer] }
        default { return [list south $south_layer] }
    }
}

set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set centre [expr {($die_x0 + $die_x1) / 2}]
set pin_count 0
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set found [pin_place $bterm]
    if {![llength $found]} {
        fail pins "$name is not placed"
        incr misplaced
        continue
    }
    lassign $found side layer x y
    lassign [expected_place $name] want_side want_layer
    incr pin_count
    if {$side ne $want_side || $layer ne $want_layer} {
        fail pins "$name is on the $side edge on $layer, expected $want_side on $want_layer"
        incr misplaced
    }
    if {$level eq "bfe_top"} {
        if {[string match h_* $name] && $x > $centre} {
            fail pins "$name lies in the east half"
            incr misplaced
        }
        if {[string match rpt_* $name] && $x < $centre} {
            fail pins "$name lies in the west half"
            incr misplaced
        }
        if {[string match pt_* $name] && $y > [um [$core yMin]] + $strip_height} {
            fail pins "$name lies above the south strip"
            incr misplaced
        }
    }
}
if {$level eq "bfe_tile"} {
    lassign [pin_place [$block findBTerm $clock_pin]] side layer x y
    if {abs($x - $centre) > $clock_pin_window} {
        fail pins "$clock_pin is [format %.2f [expr {$x - $centre}]] um from the centre of the south edge"
        incr misplaced
    }
}
if {!$misplaced} {
    pass pins "$pin_count signal pins on their edges and layers"
}

# ----------------------------------------------------------------------------
# Macro orientation and placement
# ----------------------------------------------------------------------------
if {$level eq "bfe_top"} {
    set wrong 0
    foreach inst $blocks {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        set orient [$inst getOrient]
        if {$master eq $tile_master} {
            if {$orient ne "R0"} {
                fail orientation "$name is $orient, expected R0"
                incr wrong
            }
            continue
        }
        set matched 0
        foreach {key sram_master pattern want} $srams {
            if {$master eq $sram_master && [string match $pattern $name]} {
                set matched 1
                if {$orient ne $want} {
                    fail orientation "$key ($name) is $orient, expected $want"
                    incr wrong
                }
                if {[[$inst getBBox] yMin] != [$core yMin]} {
                    fail orientation "$key ($name) is not on the south core edge"
                    incr wrong
                }
            }
        }
        if {!$matched} {
            fail orientation "$name ($master) is no planned block"
            incr wrong
        }
    }

    # Plain channels between neighbouring tiles
    set boxes [lmap inst $blocks {expr {[[$inst getMaster] getName] eq $tile_master ? [$inst getBBox] : [continue]}}]
    set widest 0.0
    foreach a $boxes {
        set east {}
        set north {}
        foreach b $boxes {
            if {$a eq $b} continue
            if {[$b yMin] < [$a yMax] && [$b yMax] > [$a yMin] && [$b xMin] >= [$a xMax]} {
                lappend east [um [expr {[$b xMin] - [$a xMax]}]]
            }
            if {[$b xMin] < [$a xMax] && [$b xMax] > [$a xMin] && [$b yMin] >= [$a yMax]} {
                lappend north [um [expr {[$b yMin] - [$a yMax]}]]
            }
        }
        foreach gaps [list $east $north] {
            if {[llength $gaps]} {
                set widest [expr {max($widest, [tcl::mathfunc::min {*}$gaps])}]
            }
        }
    }
    if {$widest > $tile_channel_max} {
        fail orientation "a channel between tiles is [format %.2f $widest] um, above $tile_channel_max"
        incr wrong
    }
    if {!$wrong} {
        pass orientation "[llength $blocks] blocks as planned, widest channel [format %.2f $widest] um"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain runs from scan_in[i] through SI and QN of scan flops, lockup
# latches and the same chain of each tile to scan_out[i]. Buffers and
# inverters that repair put on the way are passed through.
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && [$iterm isInputSignal]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[chain_loads [$out getNet]]
                }
            }
        } elseif {([string match SDFH* [$master getName]] && $pin eq "SI")
            || ([string match DLLx* [$master getName]] && $pin eq "D")
            || ([$master isBlock] && [string match scan_in* $pin])} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads $bterm
        }
    }
    return $loads
}

set on_chain [dict create]
set chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        fail scan "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$start getNet]
    set flops 0
    set ended ""
    for {set step 0} {$step < 1000000} {incr step} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set ended "[llength $loads] chain loads on net [$net getName]"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set ended [$load getName]
            break
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set out [$inst findITerm [string map {scan_in scan_out} [[$load getMTerm] getName]]]
        } elseif {[string match SDFH* [$master getName]]} {
            dict incr on_chain [$inst getName]
            incr flops
            set out [$inst findITerm QN]
        } else {
            set out [$inst findITerm Q]
        }
        set net [$out getNet]
        if {$net eq "NULL"} {
            set ended "an open output at [$inst getName]"
            break
        }
    }
    if {$ended eq "scan_out\[$chain\]"} {
        incr chains
        puts "      chain $chain: $flops scan flops at this level"
    } else {
        fail scan "chain $chain from scan_in\[$chain\] ends at $ended"
    }
}

# Reset synchronizer stages stay off the chains, as scan.tcl leaves them
set scan_flops 0
set sync_flops 0
set other_flops [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {[dict exists $on_chain [$inst getName]] && [dict get $on_chain [$inst getName]] > 1} {
            fail scan "[$inst getName] is on more than one chain"
        }
    } elseif {[regexp {_stage_n\$} [$inst getName]]} {
        incr sync_flops
    } elseif {[regexp {^DFF} $master]} {
        dict incr other_flops $master
    }
}
if {[dict size $on_chain] != $scan_flops} {
    fail scan "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
}
dict for {master count} $other_flops {
    if {![string match DFFASRHQN* $master]} {
        fail scan "$count flops of $master have no scan twin"
    }
}
if {![llength [lsearch -all $failures scan:*]]} {
    pass scan "$chains chains hold all $scan_flops scan flops, $sync_flops reset synchronizer flops off the chains"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail layers "pin [$bterm getName] is on [[$box getTechLayer] getName]"
                incr high
            }
        }
    }
}
# Layers that a routed net's wire reaches, through its paths and vias.
proc wire_layers {wire} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            lappend layers [$decoder getLayer]
        } elseif {$step == $::odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[$decoder getTechVia] getTopLayer]
        } elseif {$step == $::odb::dbWireDecoder_VIA} {
            lappend layers [[$decoder getVia] getTopLayer]
        }
    }
    return [lsort -unique $layers]
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer [wire_layers $wire] {
        if {[$layer getRoutingLevel] > $top_level} {
            fail layers "net [$net getName] is routed on [$layer getName]"
            incr high
        }
    }
}
if {$level eq "bfe_tile"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    fail layers "supply [$net getName] has a wire on [$layer getName]"
                    incr high
                    break
                }
            }
        }
    }
}
if {!$high} {
    pass layers "no signal pin or wire above $max_routing_layer"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    puts "check_floorplan: $level FAILED, [llength $failures] broken rules"
    exit 1
}
puts "check_floorplan: $level passed"
