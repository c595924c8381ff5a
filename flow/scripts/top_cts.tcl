# ============================================================================
# top_cts.tcl : clock trunk, trees and post-tree repair of bfe_top
# ============================================================================

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
source flow/scripts/port_regions.tcl
source flow/scripts/top_clock.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/scan_reorder.tcl
set corners {SS FF}
read_db $build/4_place.odb
read_corners $corners
read_macro_corners $corners
set_repair_cells
set_parasitics
read_sdc constraints/$level.flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# The platform's clock wire estimate is two and a half times M5's resistance.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
lassign [array_interface] interface interface_gates

set tile_pins {}
set sram_pins {}
set interface_pins {}
set early_pins {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $tile_master} {
        lappend tile_pins $pin
    } elseif {[$master isBlock]} {
        lappend sram_pins $pin
    } elseif {[dict exists $interface [$inst getName]] || [dict exists $interface_gates [$inst getName]]} {
        lappend interface_pins $pin
    } else {
        lappend early_pins $pin
    }
}
puts [format "clk sinks: %d tile pins, %d SRAM pins, %d array interface, %d early branch" \
    [llength $tile_pins] [llength $sram_pins] [llength $interface_pins] [llength $early_pins]]
puts [format "array interface: %d registers behind %d clock gates" [dict size $interface] [dict size $interface_gates]]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs and tiles on one macro tree and clocks the
# SRAMs early. Their clock pins are disconnected here and given taps of
# their own on the early branch's spine.
set sram_iterms [lmap pin $sram_pins {sta::sta_to_db_pin $pin}]
foreach iterm $sram_iterms {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk and H to the tiles
# ----------------------------------------------------------------------------
# The clock pin sits under the middle channel. The trunk runs up that
# channel to the channel below the middle tile row, and the H bar runs along
# that channel to the channels between the outer column pairs. From each
# end of the bar a node per tile row drives the row's two tile pins, each
# through a buffer right below the pin, so that the 80 um from the node is
# not in the pin's own slew.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step   60.0      ;# microns between trunk buffers
set region_step  60.0      ;# microns, side of a tap's sink region
set tap_buffer   BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
map_clock_pins

set pin_xs {}
set pin_ys {}
foreach pin $tile_pins {
    lassign [pin_location $pin] x y
    lappend pin_xs $x
    lappend pin_ys $y
}
set columns [lsort -real -unique $pin_xs]
set rows    [lsort -real -unique $pin_ys]
set trunk_x [mean $columns]
set bar_y   [expr {[lindex $rows 1] - 5.0}]
set root_y  [expr {[microns [[$block getCoreArea] yMin]] + 2.0}]
set halves [list \
    west [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
    east [expr {([lindex $columns end-1] + [lindex $columns end]) / 2}]]

# Interface registers go with the row node nearest them. The interface's
# clock gates leave the trunk at the array's base, ahead of the rows,
# because their gated trees alone take about as long as the tiles' latency.
set gate_pins {}
set row_pins {}
foreach pin $interface_pins {
    if {[string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
        lappend gate_pins $pin
    } else {
        lappend row_pins $pin
    }
}

set base_y [expr {[lindex $rows 0] - 8.0}]
lassign [clock_buffer clk [pin_names [concat $tile_pins $interface_pins $early_pins]] \
    $trunk_buffer clock_root $trunk_x $root_y] buffer root_net
lassign [clock_path $root_net [pin_names [concat $tile_pins $interface_pins]] $trunk_buffer clock_trunk \
    [list [list $trunk_x $root_y] [list $trunk_x $base_y]] $trunk_step] buffer base_net
lassign [clock_path $base_net [pin_names [concat $tile_pins $row_pins]] $trunk_buffer clock_centre \
    [list [list $trunk_x $base_y] [list $trunk_x $bar_y]] $trunk_step] buffer centre_net

foreach pin $row_pins {
    lassign [pin_location $pin] x y
    set best ""
    foreach {half node_x} $halves {
        foreach row_y $rows {
            set distance [expr {abs($x - $node_x) + abs($y - ($row_y - 5.0))}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $half [lsearch $rows $row_y]]
                set best_distance $distance
            }
        }
    }
    dict lappend row_interface $best $pin
}

set tile_taps {}
set row_nets [dict create]
foreach {half node_x} $halves {
    set half_pins [lmap pin $tile_pins {
        expr {([lindex [pin_location $pin] 0] < $trunk_x) == ($half eq "west") ? $pin : [continue]}
    }]
    set half_loads $half_pins
    foreach row [dict keys $row_interface] {
        if {[lindex $row 0] eq $half} {
            lappend half_loads {*}[dict get $row_interface $row]
        }
    }
    lassign [clock_path $centre_net [pin_names $half_loads] $trunk_buffer clock_bar_$half \
        [list [list $trunk_x $bar_y] [list $node_x $bar_y]] $trunk_step] buffer node_net
    foreach row_y $rows {
        set row [lsearch $rows $row_y]
        set pins [lmap pin $half_pins {expr {abs([lindex [pin_location $pin] 1] - $row_y) < 1.0 ? $pin : [continue]}}]
        set loads $pins
        if {[dict exists $row_interface [list $half $row]]} {
            lappend loads {*}[dict get $row_interface [list $half $row]]
        }
        lassign [clock_path $node_net [pin_names $loads] $trunk_buffer clock_${half}_row$row \
            [list [list $node_x $bar_y] [list $node_x [expr {$row_y - 5.0}]]] $trunk_step] buffer row_net
        dict set row_nets [list $half $row] $row_net
        foreach pin $pins {
            lassign [pin_location $pin] pin_x pin_y
            set tile [[[sta::sta_to_db_pin $pin] getInst] getName]
            regsub -all {[^A-Za-z0-9]+} $tile _ tile
            lassign [clock_buffer $row_net [pin_names [list $pin]] $tap_buffer clock_pin_$tile $pin_x [expr {$pin_y - 2.0}]] buffer
            lappend tile_taps $buffer
        }
    }
}

# ----------------------------------------------------------------------------
# Interface taps beside the tiles
# ----------------------------------------------------------------------------
# The interface registers hang on the row nodes next to the tiles they serve,
# so that they share the tiles' clock path as far as it goes. Each node's
# registers are split into square regions of one trunk step, each with a
# tap at its centre reached along the row channel and then across. Each
# clock gate is a region of its own, so that its tap drives it directly and
# the gated tree below it is the only tree on its path.
proc sink_regions {pins {classes {}}} {
    global region_step
    set regions [dict create]
    foreach pin $pins {
        lassign [pin_location $pin] x y
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set region [list [expr {int(floor($x / $region_step))}] [expr {int(floor($y / $region_step))}]]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend region gate [llength [dict keys $regions]]
        } elseif {[dict exists $classes [$inst getName]]} {
            lappend region [dict get $classes [$inst getName]]
        }
        dict lappend regions $region $pin
    }
    return $regions
}

proc region_taps {net pins prefix from_x from_y} {
    global tap_buffer trunk_step
    set regions [sink_regions $pins]
    set taps {}
    set index 0
    foreach region [lsort [dict keys $regions]] {
        set pins [dict get $regions $region]
        lassign [pin_centroid $pins] x y
        lassign [clock_path $net [pin_names $pins] $tap_buffer ${prefix}_[incr index] \
            [list [list $from_x $from_y] [list $x $from_y] [list $x $y]] $trunk_step] buffer
        lappend taps $buffer
    }
    return $taps
}

# Each row node drives its interface taps through a hub of its own, in front
# of which the delay to the tiles' registers is added. The clock gates share
# one hub at the trunk's base.
set interface_hubs [dict create]
set interface_taps {}
set index 0
lassign [clock_buffer $base_net [pin_names $gate_pins] $tap_buffer clock_gate_hub $trunk_x [expr {$base_y - 2.0}]] hub hub_net
set taps {}
foreach pin $gate_pins {
    lassign [pin_location $pin] x y
    lassign [clock_path $hub_net [pin_names [list $pin]] $tap_buffer clock_interface_gate[incr index] \
        [list [list $trunk_x $base_y] [list $x $base_y] [list $x $y]] $trunk_step] buffer
    lappend taps $buffer
}
dict set interface_hubs $hub $taps
lappend interface_taps {*}$taps
dict for {row pins} $row_interface {
    lassign $row half index
    set node_x [dict get $halves $half]
    set node_y [expr {[lindex $rows $index] - 5.0}]
    lassign [clock_buffer [dict get $row_nets $row] [pin_names $pins] $tap_buffer clock_${half}_hub$index \
        $node_x [expr {$node_y - 2.0}]] hub hub_net
    set taps [region_taps $hub_net $pins clock_${half}_interface$index $node_x $node_y]
    dict set interface_hubs $hub $taps
    lappend interface_taps {*}$taps
}

# ----------------------------------------------------------------------------
# Early branch
# ----------------------------------------------------------------------------
# A spine runs along the middle of the south strip above the SRAMs, with a
# node every trunk step. Each region of early sinks has a tap reached from
# the nearest node.
set sram_height [microns [[[[lindex $sram_iterms 0] getInst] getMaster] getHeight]]
set spine_y [expr {$root_y + $sram_height + 10.0}]
set core_x0 [expr {[microns [[$block getCoreArea] xMin]] + 2.0}]
set core_x1 [expr {[microns [[$block getCoreArea] xMax]] - 2.0}]
# Port registers form taps of their own, so that no tap mixes them with
# other sinks and they can be balanced to the mean arrival among themselves.
# Input registers are clocked a little ahead of the rest, since an input's
# hold is counted from the mean arrival and the on-chip variation of two
# clock paths of this length takes most of it.
set port_classes [dict create]
foreach direction {OUTPUT INPUT} class {port input} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq $direction && [$bterm getSigType] ni {POWER GROUND CLOCK}
                && ![string match scan_* [$bterm getName]] && [$bterm getName] ne "test_mode"} {
            lappend names [$bterm getName]
        }
    }
    foreach name [dict keys [port_register_names $names]] {
        dict set port_classes $name $class
    }
}
set regions [sink_regions $early_pins $port_classes]
set node_sinks [dict create]
foreach region [dict keys $regions] {
    lassign [pin_centroid [dict get $regions $region]] x y
    set node [expr {int(round(($x - $trunk_x) / $trunk_step))}]
    dict lappend node_sinks $node $region
}
set nodes [lsort -integer [dict keys $node_sinks]]
puts "early branch: [dict size $regions] regions on spine nodes $nodes"

lassign [clock_path $root_net [pin_names $early_pins] $trunk_buffer clock_early \
    [list [list $trunk_x $root_y] [list $trunk_x $spine_y]] $trunk_step] early_head spine_centre
set early_taps {}
set spine_nets [dict create 0 [list $spine_centre $trunk_x]]
foreach side {-1 1} {
    set net $spine_centre
    set node_x $trunk_x
    for {set node 0} {abs($node) <= max(abs([lindex $nodes 0]), abs([lindex $nodes end]))} {incr node $side} {
        if {$node != 0} {
            set loads {}
            foreach other [dict keys $node_sinks] {
                if {$other * $side >= $node * $side} {
                    foreach region [dict get $node_sinks $other] {
                        lappend loads {*}[dict get $regions $region]
                    }
                }
            }
            if {![llength $loads]} break
            set next_x [expr {min(max($trunk_x + $node * $trunk_step, $core_x0), $core_x1)}]
            lassign [clock_buffer $net [pin_names $loads] $trunk_buffer clock_spine_$node $next_x $spine_y] buffer net
            set node_x $next_x
            dict set spine_nets $node [list $net $node_x]
        }
        if {($node != 0 || $side == -1) && [dict exists $node_sinks $node]} {
            foreach region [dict get $node_sinks $node] {
                set pins [dict get $regions $region]
                lassign [pin_centroid $pins] x y
                lassign [clock_path $net [pin_names $pins] $tap_buffer clock_early_[join $region _] \
                    [list [list $node_x $spine_y] [list $x $spine_y] [list $x $y]] $trunk_step] buffer
                lappend early_taps $buffer
            }
        }
    }
}
# Each SRAM clock pin is a tap of its own on the nearest spine node, and is
# balanced with the registers. Hung on a register leaf instead, its pin and
# wire broke that leaf's slew limit, and the tree builder, given the pin,
# puts it on a macro tree clocked well ahead of the registers.
set index 0
foreach iterm $sram_iterms pin $sram_pins {
    lassign [pin_location $pin] x y
    set best ""
    dict for {node entry} $spine_nets {
        lassign $entry net node_x
        if {$best eq "" || abs($node_x - $x) < $best_distance} {
            set best $entry
            set best_distance [expr {abs($node_x - $x)}]
        }
    }
    lassign $best net node_x
    $iterm connect [$block findNet $net]
    lassign [clock_path $net [pin_names [list $pin]] $tap_buffer clock_early_sram[incr index] \
        [list [list $node_x $spine_y] [list $x $spine_y] [list $x $y]] $trunk_step] buffer
    lappend early_taps $buffer
    puts [format "%s clock by tap %s from spine at x %.1f" [[$iterm getInst] getName] $buffer $node_x]
}
puts [format "taps: %d tile rows, %d interface, %d early" [llength $tile_taps] [llength $interface_taps] [llength $early_taps]]

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------
# Every net behind a clock gate is listed, or it gets no tree. The gates are
# held where placement put them, beside the logic of their enables.
set clock_buffer        BUFx12_ASAP7_75t_L
set clock_cluster_size  20
set clock_cluster_reach 40.0      ;# microns

# An ICGx1 cannot drive the wire to the root of a gated tree within the slew
# limit, so each gate gets a buffer beside it that drives that wire.
set clock_gates {}
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    }
}
set index 0
foreach inst $clock_gates {
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [dict get $clock_pins [[$iterm getInst] getName]] : [continue]}
    }]
    lassign [$inst getLocation] x y
    lassign [clock_buffer [get_full_name [get_nets -of_objects [lindex $loads 0]]] [pin_names $loads] \
        $tap_buffer clock_gate_driver[incr index] [microns $x] [microns $y]] buffer gated_net
    lappend gated_nets $gated_net
}
set tap_nets [lmap tap [concat $interface_taps $early_taps] {
    [[[sta::sta_to_db_inst [get_cells $tap]] findITerm Y] getNet] getName
}]
foreach inst $clock_gates {
    $inst setPlacementStatus FIRM
}
clock_tree_synthesis \
    -clk_nets [join [concat $tap_nets $gated_nets pclk] " "] \
    -root_buf $clock_buffer \
    -buf_list [list $clock_buffer] \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_reach \
    -apply_ndr none \
    -dont_use_dummy_load
# The trunk, H and taps were held while the trees were built, and are
# legalized with the rest.
foreach inst [concat $clock_gates [lmap inst [$block getInsts] {
    expr {[string match clock_* [$inst getName]] ? $inst : [continue]}
}]] {
    $inst setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf split
# ----------------------------------------------------------------------------
# The builder leaves a few leaves whose sinks lie far apart, such as the
# column copies of the broadcast register beside the tiles, and their clock
# pins miss the 60 ps limit at TT once routed. Each such leaf's sinks are
# cut along their longer spread into groups of at most 30 um, and every
# group but the nearest gets a copy of the leaf buffer at its centre, driven
# from the leaf's own input. The tap balance below then sees the copies.
set leaf_limit  45.0      ;# ps at SS, on placement estimates
set group_reach 30.0      ;# microns
sta::worst_slack_cmd max
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $leaf_limit} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
}
set split 0
foreach name [dict keys $leaves] {
    set leaf [$block findInst $name]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set input [[$leaf findITerm A] getNet]
    set output [[$leaf findITerm Y] getNet]
    lassign [$leaf getLocation] leaf_x leaf_y
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm [microns $x] [microns $y]]
    }
    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set spread [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    set count [expr {min([llength $sinks], max(2, int(ceil($spread / $group_reach))))}]
    set sinks [lsort -real -index $axis $sinks]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        set group [lrange $sinks [expr {$index * [llength $sinks] / $count}] [expr {($index + 1) * [llength $sinks] / $count - 1}]]
        set centre_x [mean [lmap sink $group {lindex $sink 1}]]
        set centre_y [mean [lmap sink $group {lindex $sink 2}]]
        lappend groups [list $group $centre_x $centre_y \
            [expr {abs($centre_x - [microns $leaf_x]) + abs($centre_y - [microns $leaf_y])}]]
    }
    set copy_index 0
    foreach entry [lrange [lsort -real -index 3 $groups] 1 end] {
        lassign $entry group centre_x centre_y
        set copy_name ${name}_split[incr copy_index]
        set copy_net [odb::dbNet_create $block ${copy_name}_net]
        $copy_net setSigType CLOCK
        set copy [odb::dbInst_create $block [$leaf getMaster] $copy_name]
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $copy_net
        }
        $copy setLocation [dbu $centre_x] [dbu $centre_y]
        $copy setPlacementStatus PLACED
    }
    puts [format "clock leaf %s: %d sinks over %.1f um in %d groups" $name [llength $sinks] $spread $count]
    incr split
}
puts "clock leaves split at the tree stage: $split"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
# Every register of the top, early branch and interface alike, is balanced
# to the tiles' own registers, which see the clock at the tile pin plus the
# tile's latency from its view. The trunk reaches the tiles first, so the
# tiles' registers and the top's meet with no step between them. Each branch
# takes its common delay at its head and the rest at its taps.
set added [balance_taps $tile_taps [latest_tap $tile_taps $corners] $delay_buffer clock_tile_rows]
set tile_registers [dict create]
set target [dict create]
set latest_early [latest_tap $early_taps $corners]
set latest_interface [latest_tap $interface_taps $corners]
foreach corner $corners {
    set latency [tile_clock_latency $corner]
    dict set tile_registers $corner [expr {[mean [clock_arrivals $tile_pins $corner]] + ([dict get $latency min] + [dict get $latency max]) / 2}]
    dict set target $corner [dict get $tile_registers $corner]
}
# The top's taps cannot be made earlier, so where one of them is already
# later than the tiles' registers, the tile rows are delayed instead.
set excess [tcl::mathfunc::max 0.0 {*}[lmap corner $corners {
    expr {max([dict get $latest_early $corner], [dict get $latest_interface $corner]) - [dict get $target $corner]}
}]]
if {$excess > 0} {
    foreach corner $corners {
        dict set target $corner [expr {[dict get $target $corner] + $excess}]
    }
    incr added [balance_taps $tile_taps [shift_targets [latest_tap $tile_taps $corners] [dict map {corner time} $target {set excess}]] \
        $delay_buffer clock_tile_rows]
}
puts "tile rows: $added delay buffers, target [dict map {corner time} $target {format %.1f $time}]"

set input_lead 20.0        ;# ps, inside the port registers' window
set leads [dict map {corner time} $target {set input_lead}]
set input_taps [lmap tap $early_taps {expr {[string match *_input_* $tap] ? $tap : [continue]}}]
set other_taps [lmap tap $early_taps {expr {[string match *_input_* $tap] ? [continue] : $tap}}]
set head_lag [dict create]
foreach corner $corners {
    dict set head_lag $corner [expr {min([dict get $target $corner] - [dict get [latest_tap $other_taps $corners] $corner],
                                         [dict get $target $corner] - $input_lead - [dict get [latest_tap $input_taps $corners] $corner])}]
}
set head_targets [dict map {corner lag} $head_lag {expr {[tap_arrival $early_head $corner] + $lag}}]
set early_weights {SS 1.0 FF 0.25}
set added [balance_taps [list $early_head] $head_targets $delay_buffer clock_early_head $early_weights]
incr added [balance_taps $other_taps $target $delay_buffer clock_early $early_weights]
incr added [balance_taps $input_taps [shift_targets $target $leads -1] $delay_buffer clock_early $early_weights]
puts "early branch: $added delay buffers"

set added 0
dict for {hub taps} $interface_hubs {
    set latest [latest_tap $taps $corners]
    set hub_targets [dict map {corner time} $target {expr {[tap_arrival $hub $corner] + $time - [dict get $latest $corner]}}]
    incr added [balance_taps [list $hub] $hub_targets $delay_buffer clock_hub]
}
incr added [balance_taps $interface_taps $target $delay_buffer clock_interface]
puts "interface: $added delay buffers"
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------
reorder_scan_chains

# Links between the tile rows run up to 190 um, and a QN that drives one
# beside its functional loads breaks the slew limit, as the links stitched
# at placement did before that stage's repair.
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_design
unset_dont_use $slvt

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_figures "before repair" $corners

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization [expr {100 * $utilization_max}]

repair_hold 10.0 -max_utilization [expr {100 * $utilization_max}] -max_buffer_percent 60

detailed_placement -max_displacement $max_displacement
write_stage 5_cts_legal
