# ============================================================================
# layout_report.tcl : utilization, Vt mix, channels and clock tree
# ============================================================================
#
# openroad -exit scripts/layout_report.tcl with FLOW_LEVEL set, one corner
# and mode a session. Inputs and options are the REPORT_* variables below.
# The top reads the tile's views from FLOW_TILE_VIEWS, as the flow does.

source flow/scripts/setup.tcl
source scripts/annotation.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner      [setting REPORT_CORNER SS]
set mode        [setting REPORT_MODE func]
set database    [setting REPORT_DB $build/8_final.odb]
set spef        [setting REPORT_SPEF $build/8_final.spef]
set parasitics  [setting REPORT_PARASITICS spef]
set show_layout [setting REPORT_LAYOUT 1]
set sdc         [setting REPORT_SDC constraints/$level.$mode.sdc]

# The specification's slew limit, which the SDC sets on the whole design.
# A tighter limit from the SDC or a Liberty pin binds where it applies.
set slew_limit  320.0
set slvt_limit  25.0

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}

proc finish {} {
    global level corner mode failures
    if {$failures} {
        puts "layout_report: $level $corner $mode FAILED, $failures failures"
        exit 1
    }
    puts "layout_report: $level $corner $mode passed"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [list $database $sdc]
if {$parasitics eq "spef"} {
    lappend inputs $spef
} elseif {$parasitics ni {global_routing placement}} {
    fail "REPORT_PARASITICS is $parasitics, expected spef, global_routing or placement"
}
if {$corner ni {SS TT FF}} {
    fail "REPORT_CORNER is $corner, expected SS, TT or FF"
}
if {$level eq "bfe_top"} {
    lappend inputs $tile_views/bfe_tile_[string tolower $corner].lib
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}
if {$failures} {
    finish
}

puts [format "%-12s %s" level $level]
puts [format "%-12s %s %s" scenario $corner $mode]
puts [format "%-12s %s" database $database]
if {$parasitics eq "spef"} {
    puts [format "%-12s %s" parasitics $spef]
} else {
    puts [format "%-12s %s" parasitics "estimated from $parasitics, not extracted"]
}

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------
proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set kinds {logic tap decap fill block}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
foreach vt {L SL R other} {
    set vt_count($vt) 0
    set vt_area($vt) 0.0
}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind block
        lappend blocks $inst
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set kind tap
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
        set kind fill
    } elseif {[string match DECAP* $name]} {
        set kind decap
    } else {
        set kind logic
        if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
            set vt other
        }
        incr vt_count($vt)
        set vt_area($vt) [expr {$vt_area($vt) + [area_of $master]}]
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [area_of $master]}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Counted as the flow counts it: cells, taps and blocks over the core, fill
# left out. The placed figure is the standard cells over the rows, which
# are cut around the blocks and their halos.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set std_area [expr {$area(logic) + $area(tap) + $area(decap)}]
set utilization_pct [expr {100.0 * ($std_area + $area(block)) / $core_area}]
set placed_utilization [expr {$row_area > 0 ? 100.0 * $std_area / $row_area : 0.0}]

if {$show_layout} {
    puts "\nInstances"
    puts [format "  %-8s %8s %12s" kind count area_um2]
    foreach kind $kinds {
        puts [format "  %-8s %8d %12.1f" $kind $count($kind) $area($kind)]
    }
    puts ""
    puts [format "  %-28s %12.1f" core_area_um2 $core_area]
    puts [format "  %-28s %12.1f" row_area_um2 $row_area]
    puts [format "  %-28s %12.1f  (planned %.0f%% at the start)" utilization_pct $utilization_pct [expr {100 * $utilization}]]
    puts [format "  %-28s %12.1f" placed_cell_utilization_pct $placed_utilization]
}

# ----------------------------------------------------------------------------
# Vt mix of the logic cells
# ----------------------------------------------------------------------------
set slvt_cells [expr {100.0 * $vt_count(SL) / max(1, $count(logic))}]
set slvt_area  [expr {100.0 * $vt_area(SL) / max(1e-9, $area(logic))}]
if {$show_layout} {
    puts "\nVt mix of logic cells"
    puts [format "  %-6s %8s %7s %12s %7s" vt cells share area_um2 share]
    foreach vt {L SL R other} {
        puts [format "  %-6s %8d %6.1f%% %12.1f %6.1f%%" $vt $vt_count($vt) \
            [expr {100.0 * $vt_count($vt) / max(1, $count(logic))}] $vt_area($vt) \
            [expr {100.0 * $vt_area($vt) / max(1e-9, $area(logic))}]]
    }
    if {$count(logic) == 0} {
        fail "vt: no logic cells in $database"
    } elseif {$slvt_cells > $slvt_limit} {
        fail [format "vt: SLVT is %.1f%% of cells, above %.0f%%" $slvt_cells $slvt_limit]
    }
    if {$vt_count(other)} {
        fail "vt: $vt_count(other) logic cells of no known Vt"
    }
}

# ----------------------------------------------------------------------------
# Channels at the top
# ----------------------------------------------------------------------------
# Gaps between facing outlines: the boxes overlap along one axis and the gap
# is taken along the other. Each tile's nearest neighbour to the east and to
# the north gives one channel.
proc facing_gap {a b axis} {
    if {$axis eq "x"} {
        if {[$a yMin] >= [$b yMax] || [$b yMin] >= [$a yMax]} {
            return {}
        }
        return [microns [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    }
    if {[$a xMin] >= [$b xMax] || [$b xMin] >= [$a xMax]} {
        return {}
    }
    return [microns [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
}

proc gap_range {gaps} {
    if {![llength $gaps]} {
        return "n/a"
    }
    return [format "%.2f to %.2f" [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
}

if {$show_layout && $level eq "bfe_top"} {
    set tiles {}
    set srams {}
    foreach inst $blocks {
        if {[[$inst getMaster] getName] eq $tile_master} {
            lappend tiles $inst
        } else {
            lappend srams $inst
        }
    }

    set channels {}
    foreach a $tiles {
        set box_a [$a getBBox]
        set east {}
        set north {}
        foreach b $tiles {
            if {$a eq $b} continue
            set box_b [$b getBBox]
            if {[$box_b xMin] >= [$box_a xMax]} {
                set gap [facing_gap $box_a $box_b x]
                if {$gap ne ""} { lappend east $gap }
            }
            if {[$box_b yMin] >= [$box_a yMax]} {
                set gap [facing_gap $box_a $box_b y]
                if {$gap ne ""} { lappend north $gap }
            }
        }
        foreach gaps [list $east $north] {
            if {[llength $gaps]} {
                lappend channels [tcl::mathfunc::min {*}$gaps]
            }
        }
    }

    set tile_sram {}
    foreach sram $srams {
        set gaps {}
        foreach tile $tiles {
            foreach axis {x y} {
                set gap [facing_gap [$sram getBBox] [$tile getBBox] $axis]
                if {$gap ne ""} { lappend gaps $gap }
            }
        }
        if {[llength $gaps]} {
            lappend tile_sram [tcl::mathfunc::min {*}$gaps]
        }
    }

    puts "\nChannels and insets (um)"
    puts [format "  %-26s %6d  %s" "tile to tile" [llength $channels] [gap_range $channels]]
    puts [format "  %-26s %6d  %s" "SRAM to nearest tile" [llength $tile_sram] [gap_range $tile_sram]]
    puts [format "  %-10s %8s %8s %8s %8s" group west east south north]
    foreach {group insts} [list tiles $tiles srams $srams] {
        set edges {west {} east {} south {} north {}}
        foreach inst $insts {
            set box [$inst getBBox]
            dict lappend edges west  [microns [expr {[$box xMin] - [$core xMin]}]]
            dict lappend edges east  [microns [expr {[$core xMax] - [$box xMax]}]]
            dict lappend edges south [microns [expr {[$box yMin] - [$core yMin]}]]
            dict lappend edges north [microns [expr {[$core yMax] - [$box yMax]}]]
        }
        set row [format "  %-10s" $group]
        foreach side {west east south north} {
            set values [dict get $edges $side]
            append row [format " %8s" [expr {[llength $values] ? [format %.2f [tcl::mathfunc::min {*}$values]] : "n/a"}]]
        }
        puts $row
    }
    puts [format "  %-26s %.1f planned, at most %.1f" "tile channel" $tile_channel $tile_channel_max]

    if {[llength $tiles] != $tile_columns * $tile_rows} {
        fail "channels: [llength $tiles] tiles found, expected [expr {$tile_columns * $tile_rows}]"
    }
    if {[llength $channels]} {
        set widest [tcl::mathfunc::max {*}$channels]
        if {$widest > $tile_channel_max + 0.001} {
            fail [format "channels: a tile channel is %.2f um, above %.1f" $widest $tile_channel_max]
        }
        if {[tcl::mathfunc::min {*}$channels] < 0} {
            fail "channels: two tiles overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Timing views and parasitics
# ----------------------------------------------------------------------------
read_timing $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift the gated registers would have no clock. The top's gates take SE
# from scan_en as well as test_mode, so both are left free here, which times
# every path of both modes at the shift clock. Both pins stay static while
# a mode runs. They get an input delay so that the SE pins count as timed,
# and no hold check, since they never change next to a clock edge.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

if {$parasitics eq "spef"} {
    read_spef $spef
    puts ""
    check_annotation $spef
} else {
    set_parasitics
    estimate_parasitics -$parasitics
}
sta::find_timing

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Latency of a sink is its late arrival of the clock's rising edge. Sinks on
# blocks (SRAMs, tiles) are listed apart from the level's own registers, as
# their internal latency is not seen here.
set block_masters [lsort -unique [lmap inst $blocks {[$inst getMaster] getName}]]

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

sta::redirect_string_begin
report_clock_skew -setup -digits 1
set setup_text [sta::redirect_string_end]
sta::redirect_string_begin
report_clock_skew -hold -digits 1
set hold_text [sta::redirect_string_end]
proc skews_of {text kind} {
    set found [dict create]
    set clock ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} continue
        if {[regexp "^\\s*(-?\[0-9.\]+) $kind skew" $line -> value] && $clock ne ""} {
            dict set found $clock $value
        }
    }
    return $found
}
set setup_skews [skews_of $setup_text setup]
set hold_skews  [skews_of $hold_text hold]

puts "\nClock insertion delay and skew (ps)"
puts [format "  %-6s %-10s %6s %8s %8s %8s %8s %8s %8s" clock sinks count min median max spread setup hold]
set clocks 0
set clock_misses {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[[sta::find_clock $name] is_virtual]} continue
    incr clocks
    set edge [sta::time_sta_ui [[sta::find_clock $name] time rise]]
    set own {}
    set macro {}
    set unclocked {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e20} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set latency [expr {$arrival - $edge}]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters} {
            lappend macro $latency
        } else {
            lappend own $latency
        }
    }
    # A sink on the clock's network that the rising edge does not reach is
    # left untimed by the analysis.
    if {[llength $unclocked]} {
        lappend clock_misses "clock: [llength $unclocked] clock pins on the network of $name get no rising edge, such as [lindex $unclocked 0]"
    }
    foreach {group latencies} [list registers $own blocks $macro] {
        if {![llength $latencies]} {
            if {$group eq "registers"} {
                lappend clock_misses "clock: $name reaches no register"
            }
            continue
        }
        set low  [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set skews {- -}
        if {$group eq "registers"} {
            set skews [lmap found [list $setup_skews $hold_skews] {
                expr {[dict exists $found $name] ? [dict get $found $name] : "n/a"}
            }]
        }
        puts [format "  %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8s %8s" $name $group [llength $latencies] \
            $low [median $latencies] $high [expr {$high - $low}] {*}$skews]
    }
}
if {!$clocks} {
    fail "clock: $sdc defines no clock"
}
puts "  (setup and hold skew as report_clock_skew gives them, with CRPR and uncertainty)"
foreach miss $clock_misses {
    fail $miss
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Every pin on a net of the clock network: tree buffers and inverters, clock
# gates, register and latch clock pins and block clock pins. The timer's own
# slew check gives each pin's slew and limit, and the specification's limit
# caps the latter.
array set scene_keys {}
set scenes [sta::parse_scenes_or_all scene_keys]
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [string map {\\ {}} [get_full_name $pin]] 1
}

proc pin_kind {iterm} {
    global register_pins
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return block
    }
    if {[string match ICG* [$master getName]]} {
        return gate
    }
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $register_pins $name]} {
        return register
    }
    return tree
}

foreach kind {tree gate register block} {
    set slew_count($kind) 0
    set slew_worst($kind) {0.0 - 0.0}
}
set over {}
set unread 0
set nets [sta::find_all_clk_nets]
foreach net $nets {
    sta::redirect_string_begin
    sta::report_slew_checks [sta::find_net [$net getName]] 1000000 0 1 $scenes max
    set text [sta::redirect_string_end]
    set found [dict create]
    foreach {all pin limit slew} [regexp -all -inline {Pin (\S+) [\^v]\s+max slew\s+(\S+)\s+slew\s+(\S+)} $text] {
        dict set found $pin [list $limit $slew]
    }
    foreach iterm [$net getITerms] {
        set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![dict exists $found $pin]} {
            incr unread
            if {$unread <= 10} {
                fail "slew: no slew reported for $pin on clock net [$net getName]"
            }
            continue
        }
        lassign [dict get $found $pin] limit slew
        set limit [expr {min($limit, $slew_limit)}]
        set kind [pin_kind $iterm]
        incr slew_count($kind)
        if {$slew > [lindex $slew_worst($kind) 0]} {
            set slew_worst($kind) [list $slew $pin $limit]
        }
        if {$slew > $limit} {
            lappend over [list $slew $limit $pin]
        }
    }
}
if {$unread > 10} {
    fail "slew: [expr {$unread - 10}] more clock pins without a reported slew"
}

puts "\nClock slew at $corner (ps), limit [format %.0f $slew_limit] or the pin's own if tighter"
puts [format "  %-9s %7s %8s %8s  %s" pins count worst limit "worst pin"]
set total 0
foreach kind {tree gate register block} {
    lassign $slew_worst($kind) slew pin limit
    incr total $slew_count($kind)
    puts [format "  %-9s %7d %8.1f %8.1f  %s" $kind $slew_count($kind) $slew $limit $pin]
}
puts "  [llength $nets] clock nets, $total pins, [llength $over] over the limit"
if {!$total} {
    fail "slew: no pin found on the clock network"
}
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    lassign $item slew limit pin
    fail [format "slew: %s is %.1f ps, above %.1f" $pin $slew $limit]
}
if {[llength $over] > 20} {
    fail "slew: [expr {[llength $over] - 20}] more clock pins over the limit"
}

finish
