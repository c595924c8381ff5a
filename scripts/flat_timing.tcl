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
set macros {fakeram_256x128 fakeram7_128x64}
foreach macro $macros {
    lappend libraries $nldm/$macro.lib
}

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
puts [format "%-14s %d s" linked [expr {[clock seconds] - $start}]]

proc inside_tile {name} {
    foreach tile $::tiles {
        if {[string first "$tile/" $name] == 0} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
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
# Constraints
# ----------------------------------------------------------------------------
# The SDC refers the ports to the register nearest the mean clock arrival
# over the register clock pins that all_registers returns. Sign-off times
# the top with the tiles and SRAMs as macros, so while the SDC is read
# all_registers returns the top's own registers only. The choice can't be
# changed later, since an input delay with a reference pin can't be
# replaced, so the parasitics are read before the SDC.
set register_count [dict create top 0 tile 0 macro 0]
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set found [::sta::all_registers_flat {*}$args]
    if {"-clock_pins" ni $args} {
        return $found
    }
    set kept {}
    set counts [dict create top 0 tile 0 macro 0]
    foreach pin $found {
        if {[inside_tile [get_full_name $pin]]} {
            dict incr counts tile
        } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} {
            dict incr counts macro
        } else {
            dict incr counts top
            lappend kept $pin
        }
    }
    set ::register_count $counts
    return $kept
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift the gated registers would have no clock, in the mean arrival too.
# The top's gates take SE from scan_en as well as test_mode, so the SDC's
# case values on both are left out, which times every path of both modes
# at the shift clock.
set free_ports [expr {$mode eq "shift" ? {scan_en test_mode} : {}}]
rename ::sta::set_case_analysis_cmd ::sta::set_case_analysis_sdc
proc ::sta::set_case_analysis_cmd {pin value} {
    if {[get_full_name $pin] ni $::free_ports} {
        ::sta::set_case_analysis_sdc $pin $value
    }
}

set ::clock_tree_built 1
set sdc_error [catch {read_sdc $top_sdc} message]
if {$sdc_error} {
    fail "constraints: $top_sdc stops with: $message"
}
set means [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[catch {mean_clock_arrival $name} mean]} {
        fail "reference: no mean arrival for $name ($mean)"
        set mean 0.0
    }
    dict set means $name $mean
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
rename ::sta::set_case_analysis_cmd {}
rename ::sta::set_case_analysis_sdc ::sta::set_case_analysis_cmd
if {$sdc_error} {
    finish
}

puts [format "%-14s %d clock pins of the top's own, %d in tiles and %d of SRAMs left out" registers \
    [dict get $register_count top] [dict get $register_count tile] [dict get $register_count macro]]
if {![dict size $means]} {
    fail "reference: $top_sdc defines no clock"
}
foreach name [dict keys $means] {
    set chosen [array names ::clock_arrival::chosen "$name,*"]
    if {[llength $chosen] != 1} {
        fail "reference: [llength $chosen] registers of the top's own chosen for $name, expected 1"
        continue
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set label [get_full_name $pin]
    set mean [dict get $means $name]
    if {[catch {expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}} arrival]} {
        fail "reference: no arrival of $name at $label ($arrival)"
        continue
    }
    puts [format "%-14s %s at %s, %.1f ps, mean %.1f ps" reference $name $label $arrival $mean]
    if {[inside_tile $label]} {
        fail "reference: $label for $name lies inside a tile"
    }
    if {$mean <= 0.0} {
        fail "reference: the mean arrival of $name is $mean ps"
    }
}
if {$failures} {
    finish
}
set_propagated_clock [all_clocks]

# scan_en and test_mode stay static while a mode runs. They get an input
# delay so that the SE pins count as timed, and no hold check, since they
# never change next to a clock edge.
if {[llength $free_ports]} {
    set_input_delay 0 -clock clk [get_ports $free_ports]
    set_false_path -hold -from [get_ports $free_ports]
}

# The SDC's set_load comes after the SPEF, and a port load is timed wrongly
# until its net is read again.
set top_ports $prefix.top_ports.spef
lassign [split_spef $top_spef $top_ports /dev/null] - top_port_nets
read_spef $top_ports
file delete $top_ports
puts [format "%-14s %d nets on ports read again" "top SPEF" $top_port_nets]
puts [format "%-14s %d s" constrained [expr {[clock seconds] - $start}]]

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

# The input port behind a chain of buffers and inverters, if any.
proc driving_port {pin} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "input"} {
                return [get_full_name $port]
            }
        }
        set driver ""
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] eq "output"} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        set outputs 0
        foreach other [get_pins -of_objects [get_cells -of_objects $driver]] {
            switch [get_property $other direction] {
                input  { lappend inputs $other }
                output { incr outputs }
            }
        }
        if {[llength $inputs] != 1 || $outputs != 1} {
            return ""
        }
        set pin [lindex $inputs 0]
    }
    return ""
}

# Every item at the top's own level needs one of these reasons. The SDC
# bounds rst_n and presetn by set_max_delay alone and gives them no input
# delay, so the first stage of each reset synchronizer, which only they
# drive, has no timed path. In func the SDC takes scan_in out by a false
# path, which leaves the head of every chain untimed, and shift times it.
# Chains 0 to 3 start inside the first tile, so their heads are the only
# items accepted there.
proc item_reason {topic item} {
    if {[string match "*missing set_input_delay" $topic]} {
        if {$item in {rst_n presetn}} {
            return "asynchronous input synchronized in the block by two flops, bounded by set_max_delay alone"
        }
        return ""
    }
    if {![string match "unconstrained endpoint*" $topic]} {
        return ""
    }
    set pin [sta::find_pin $item]
    if {$pin eq "" || $pin eq "NULL"} {
        return ""
    }
    set port [driving_port $pin]
    if {$port eq ""} {
        # Inside a tile the driver lies across its ports, so the endpoint's
        # only start point stands in for the chain of buffers.
        set starts [lmap start [get_fanin -to $pin -startpoints_only -flat] {get_full_name $start}]
        if {[llength $starts] == 1} {
            set port [lindex $starts 0]
        }
    }
    if {$port in {rst_n presetn}} {
        return "reset synchronizer input, driven by $port alone"
    }
    if {$::mode eq "func" && [string match {scan_in\[*\]} $port]} {
        return "chain head, driven by $port alone, a false path in func"
    }
    return ""
}

sta::redirect_string_begin
check_setup -verbose
set unclean [sta::redirect_string_end]
set top_items {}
set tile_items {}
set unexplained {}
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
    set reason [item_reason $topic $item]
    if {[inside_tile $item] && ![string match "chain head*" $reason]} {
        lappend tile_items "$topic, $item"
        continue
    }
    if {$reason eq ""} {
        lappend unexplained "$topic, $item"
    } else {
        lappend top_items [list $item $reason]
    }
}
puts [format "%-14s %d items at the top's own level with a reason, %d without, %d inside tiles" check_setup \
    [llength $top_items] [llength $unexplained] [llength $tile_items]]
foreach found $top_items {
    puts [format "  %-50s %s" {*}$found]
}
foreach item [lrange [concat $unexplained $tile_items] 0 9] {
    fail "constraints: $item"
}
if {[llength $unexplained] + [llength $tile_items] > 10} {
    fail "constraints: [expr {[llength $unexplained] + [llength $tile_items] - 10}] more check_setup items"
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
    "crossing a tile boundary" [list -through $boundary] \
    "from input ports" [list -from [all_inputs -no_clocks]] \
    "to output ports" [list -to [all_outputs]]]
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

# ----------------------------------------------------------------------------
# Register file of each tile
# ----------------------------------------------------------------------------
# Read paths start at the 1,024 entry flops, write paths end at them or at
# the enables of the entries' clock gates, as in the tile's own report.
# Reported in the functional mode at SS alone.
proc regfile_report {} {
    set prefix [setting FLAT_REGFILE_PREFIX u_regfile/g_entry]
    set enables_all [get_pins -quiet -hierarchical *u_regfile/g_entry*.u_gate/u_icg/ENA]
    puts "\nRegister file in each tile (ps)"
    puts [format "  %-17s %6s %10s %10s %10s %10s %10s %10s" tile flops read_setup write_setup enable_setup \
        read_hold write_hold enable_hold]
    foreach tile $::tiles {
        set entries {}
        foreach cell [dict get $::registers $tile] {
            if {[string first "$tile/$prefix" [get_full_name $cell]] == 0} {
                lappend entries $cell
            }
        }
        set enables {}
        foreach pin $enables_all {
            if {[string first "$tile/$prefix" [get_full_name $pin]] == 0} {
                lappend enables $pin
            }
        }
        if {[llength $entries] != 1024 || ![llength $enables]} {
            fail "regfile: $tile has [llength $entries] entry flops and [llength $enables] gate enables under $prefix, expected 1024 and some"
            continue
        }
        set row {}
        foreach side {max min} {
            foreach arguments [list [list -from $entries] [list -to $entries] [list -to $enables]] {
                set found [worst_path $side {*}$arguments]
                lappend row [slack_text $found]
                if {![llength $found]} {
                    fail "regfile: $tile has no [expr {$side eq "max" ? "setup" : "hold"}] path [lindex $arguments 0]"
                } elseif {[lindex $found 0] < 0} {
                    fail [format "regfile: %s slack %.1f ps from %s to %s" $tile {*}$found]
                }
            }
        }
        puts [format "  %-17s %6d %10s %10s %10s %10s %10s %10s" $tile [llength $entries] {*}$row]
    }
}
if {$corner eq "SS" && $mode eq "func"} {
    regfile_report
}

finish
