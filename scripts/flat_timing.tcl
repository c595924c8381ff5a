# ============================================================================
# flat_timing.tcl : flat timing of the top with every tile
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner       [setting FLAT_CORNER SS]
set mode         [setting FLAT_MODE func]
set top_netlist  [setting FLAT_TOP_NETLIST build/bfe_top/8_final.v]
set tile_netlist [setting FLAT_TILE_NETLIST build/bfe_tile/8_final.v]
set top_spef     [setting FLAT_TOP_SPEF build/bfe_top/8_final.spef]
set tile_spef    [setting FLAT_TILE_SPEF build/bfe_tile/8_final.spef]
set reports      [setting FLAT_REPORTS build/reports]
set platform     [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set top_sdc      constraints/bfe_top.$mode.sdc
set tile_sdc     constraints/bfe_tile.$mode.sdc
set tile_count   12

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}

proc finish {} {
    global corner mode failures start
    if {[info exists start]} {
        puts [format "%-14s %d s" elapsed [expr {[clock seconds] - $start}]]
    }
    if {$failures} {
        puts "flat_timing: $corner $mode FAILED, $failures failures"
        exit 1
    }
    puts "flat_timing: $corner $mode passed"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {$corner ni {SS FF}} {
    fail "FLAT_CORNER is $corner, expected SS or FF"
}
if {$mode ni {func shift}} {
    fail "FLAT_MODE is $mode, expected func or shift"
}

set nldm $platform/lib/NLDM
set libraries {}
foreach vt {LVT SLVT RVT} {
    lappend libraries \
        $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAMs have one typical view for every corner, which the SDC derates.
lappend libraries $nldm/fakeram_256x128.lib $nldm/fakeram7_128x64.lib

foreach path [concat $libraries [list $top_netlist $tile_netlist $top_spef $tile_spef $top_sdc $tile_sdc]] {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}
if {$failures} {
    finish
}
file mkdir $reports
set prefix $reports/flat_${corner}_$mode

puts [format "%-14s %s %s" scenario $corner $mode]
puts [format "%-14s %s, %s" netlists $top_netlist $tile_netlist]
puts [format "%-14s %s, %s" parasitics $top_spef $tile_spef]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set start [clock seconds]
suppress_msg 1212
foreach path $libraries {
    read_liberty $path
}

# A path from find_timing_paths is freed by the next search, so its figures
# are taken at once.
proc worst_path {side args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return {}
    }
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

proc slack_text {found} {
    if {![llength $found]} {
        return "--"
    }
    return [format %.1f [lindex $found 0]]
}

# ----------------------------------------------------------------------------
# The tile alone
# ----------------------------------------------------------------------------
# Its own netlist, SDC of this mode and SPEF, for the register-to-register
# slack that the flat run is held against.
proc link_top {top} {
    if {[catch {link_design $top} message] || $message eq "0"} {
        fail "link: $top does not link ($message)"
        finish
    }
}

read_verilog $tile_netlist
link_top bfe_tile
set ::clock_tree_built 1
read_sdc $tile_sdc
set_propagated_clock [all_clocks]
read_spef -reduce $tile_spef
set cells [all_registers -cells]
set alone_setup [worst_path max -from $cells -to $cells]
set alone_hold  [worst_path min -from $cells -to $cells]
puts [format "%-14s %d s" "tile alone" [expr {[clock seconds] - $start}]]

# The SDC helper keeps the ports that it gave a reference pin. They belong
# to the tile's network, which the link below replaces.
if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
    array unset ::clock_arrival::chosen
}

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
read_verilog $tile_netlist
read_verilog $top_netlist
link_top bfe_top

# The tile must come from its netlist, so no Liberty view of it is read.
set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "bfe_tile"} {
        lappend tiles [get_full_name $cell]
    }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != $tile_count} {
    fail "link: [llength $tiles] bfe_tile instances in $top_netlist, expected $tile_count"
}
foreach tile $tiles {
    if {![get_property [get_cells $tile] is_hierarchical]} {
        fail "link: $tile is a leaf cell, not the tile's netlist"
    }
}
if {$failures} {
    finish
}
puts [format "%-14s %s" tiles [join $tiles " "]]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The SDC names only the top's ports and clocks and the SRAMs' cells, so it
# reads the same on the flat netlist. Its mean clock arrival is taken over
# every register here, the tiles' included (see runs/own_reports.rst).
puts [format "%-14s %d s" linked [expr {[clock seconds] - $start}]]
set ::clock_tree_built 1
read_sdc $top_sdc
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
puts [format "%-14s %d s" constrained [expr {[clock seconds] - $start}]]

# The tile's SPEF is split in two. Nets on a tile port continue in the
# top's SPEF, so they are read whole. The others are reduced as they are
# read, which the delay calculator does in any case, to hold twelve tiles
# in memory. Reduction needs a net's driver in the same file, which a net
# on a port lacks.
proc split_spef {source boundary internal} {
    set input [open $source r]
    set ports [open $boundary w]
    set inside [open $internal w]
    set block {}
    set on_port 0
    set header 1
    set counts {0 0}
    while {[gets $input line] >= 0} {
        if {$header} {
            if {[string match {\*D_NET *} $line]} {
                set header 0
            } else {
                puts $ports $line
                puts $inside $line
                continue
            }
        }
        if {![llength $block] && [string trim $line] eq ""} continue
        lappend block $line
        if {[string match {\*P *} $line]} {
            set on_port 1
        } elseif {[string match {\*END*} $line]} {
            puts [expr {$on_port ? $ports : $inside}] [join $block \n]
            lset counts $on_port [expr {[lindex $counts $on_port] + 1}]
            set block {}
            set on_port 0
        }
    }
    close $input
    close $ports
    close $inside
    if {[llength $block]} {
        error "$source ends inside a net"
    }
    return $counts
}

set tile_ports  $prefix.tile_ports.spef
set tile_inside $prefix.tile_inside.spef
lassign [split_spef $tile_spef $tile_ports $tile_inside] inside_nets port_nets
puts [format "%-14s %d nets on tile ports, %d inside" "tile SPEF" $port_nets $inside_nets]
if {!$port_nets || !$inside_nets} {
    fail "parasitics: $tile_spef holds $port_nets nets on ports and $inside_nets inside"
}

read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_ports
    read_spef -reduce -path $tile $tile_inside
}
file delete $tile_ports $tile_inside
puts [format "%-14s %d s" read [expr {[clock seconds] - $start}]]

source scripts/annotation.tcl
check_annotation "the SPEF files"
if {$failures} {
    finish
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
# A path crosses the tile boundary when it passes a data pin of a tile
# instance. Tile-internal paths start and end at registers of one tile.
set boundary {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        if {![string match */clk [get_full_name $pin]]} {
            lappend boundary $pin
        }
    }
}
set registers [dict create]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set owner top
    foreach tile $tiles {
        if {[string first "$tile/" $name] == 0} {
            set owner $tile
            break
        }
    }
    dict lappend registers $owner $cell
}

# ----------------------------------------------------------------------------
# Constraints on the flat netlist
# ----------------------------------------------------------------------------
sta::find_timing
puts [format "%-14s %d s" timed [expr {[clock seconds] - $start}]]

# Items inside a tile can only come from reading the SDC flat, and fail.
# Unconstrained endpoints and ports without an input delay at the top's own
# level are counted only, as sign-off judges them on the top.
proc inside_tile {name} {
    foreach tile $::tiles {
        if {[string first "$tile/" $name] == 0} {
            return 1
        }
    }
    return 0
}

sta::redirect_string_begin
check_setup -verbose
set unclean [sta::redirect_string_end]
set top_items 0
set tile_items {}
set topic ""
foreach line [split $unclean \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> topic]} {
        if {![regexp {unconstrained endpoint|missing set_input_delay} $topic]} {
            fail "constraints: check_setup finds $topic"
        }
        continue
    }
    set item [string trim $line]
    if {$item eq ""} continue
    if {[inside_tile $item]} {
        lappend tile_items "$topic, $item"
    } else {
        incr top_items
    }
}
puts [format "%-14s %d items at the top's own level, %d inside tiles" check_setup $top_items [llength $tile_items]]
foreach item [lrange $tile_items 0 9] {
    fail "constraints: $item"
}
if {[llength $tile_items] > 10} {
    fail "constraints: [expr {[llength $tile_items] - 10}] more check_setup items inside tiles"
}

# The port budgets count from the register that at_mean_arrival chose.
# Flat, its mean holds the tiles' registers too.
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts [format "%-14s %s at %s" reference $clock $pin]
    }
}

# ----------------------------------------------------------------------------
# Slack by path group
# ----------------------------------------------------------------------------
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set all_cells [all_registers -cells]
set groups [list \
    "register to register" [list -from $all_cells -to $all_cells] \
    "crossing a tile boundary" [list -through $boundary]]
foreach tile $tiles {
    set cells [expr {[dict exists $registers $tile] ? [dict get $registers $tile] : {}}]
    if {![llength $cells]} {
        fail "paths: no registers in $tile"
        continue
    }
    lappend groups "inside $tile" [list -from $cells -to $cells]
}

puts "\nFlat timing at $corner, mode $mode (ps)"
puts [format "  %-30s %10s %10s %10s %10s" paths setup_wns setup_tns hold_wns hold_tns]
puts [format "  %-30s %10.1f %10.1f %10.1f %10.1f" all $setup_wns $setup_tns $hold_wns $hold_tns]
set worst [dict create]
foreach {group arguments} $groups {
    set setup [worst_path max {*}$arguments]
    set hold  [worst_path min {*}$arguments]
    dict set worst $group [list $setup $hold]
    puts [format "  %-30s %10s %10s %10s %10s" $group [slack_text $setup] "" [slack_text $hold] ""]
    foreach found [list $setup $hold] check {setup hold} {
        if {![llength $found]} {
            fail "paths: no $check path $group"
        }
    }
}

puts "\nWorst paths that cross a tile boundary"
lassign [dict get $worst "crossing a tile boundary"] crossing_setup crossing_hold
foreach {check found} [list setup $crossing_setup hold $crossing_hold] {
    if {[llength $found]} {
        lassign $found slack from to
        puts [format "  %-6s %8.1f  %s -> %s" $check $slack $from $to]
    }
}
report_checks -through $boundary -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $prefix.crossing.rpt
report_checks -through $boundary -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $prefix.crossing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $prefix.paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $prefix.paths.rpt
puts "  paths in $prefix.crossing.rpt and $prefix.paths.rpt"

if {$setup_wns < 0} {
    fail [format "slack: setup WNS is %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
    fail [format "slack: hold WNS is %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
}

# ----------------------------------------------------------------------------
# Tile-internal paths, flat and alone
# ----------------------------------------------------------------------------
set flat_setup {}
set flat_hold {}
dict for {group found} $worst {
    if {![string match "inside *" $group]} continue
    lassign $found setup hold
    if {[llength $setup] && (![llength $flat_setup] || [lindex $setup 0] < [lindex $flat_setup 0])} {
        set flat_setup $setup
    }
    if {[llength $hold] && (![llength $flat_hold] || [lindex $hold 0] < [lindex $flat_hold 0])} {
        set flat_hold $hold
    }
}
puts "\nTile-internal register paths (ps)"
puts [format "  %-26s %10s %10s  %s" run setup_wns hold_wns "worst hold endpoint"]
puts [format "  %-26s %10s %10s  %s" "tile alone" [slack_text $alone_setup] [slack_text $alone_hold] [lindex $alone_hold 2]]
puts [format "  %-26s %10s %10s  %s" "flat, worst tile" [slack_text $flat_setup] [slack_text $flat_hold] [lindex $flat_hold 2]]
if {[llength $alone_hold] && [llength $flat_hold]} {
    puts [format "  hold in the flat run minus alone: %.1f ps" [expr {[lindex $flat_hold 0] - [lindex $alone_hold 0]}]]
} else {
    fail "paths: no register-to-register hold path in the tile"
}

finish
