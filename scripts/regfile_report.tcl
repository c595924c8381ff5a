# ============================================================================
# regfile_report.tcl : register file area share and slack at SS
# ============================================================================

set ::env(FLOW_LEVEL) bfe_tile
source flow/scripts/setup.tcl
source scripts/annotation.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database   [setting REPORT_DB $build/8_final.odb]
set spef       [setting REPORT_SPEF $build/8_final.spef]
set parasitics [setting REPORT_PARASITICS spef]
set sdc        [setting REPORT_SDC constraints/bfe_tile.func.sdc]

# 32 entries of 32 bits
set entry_flops 1024

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}

proc finish {} {
    if {$::failures} {
        puts "regfile_report: FAILED, $::failures failures"
        exit 1
    }
    puts "regfile_report: passed"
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
foreach path $inputs {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}
if {$failures} {
    finish
}

puts [format "%-12s %s" database $database]
if {$parasitics eq "spef"} {
    puts [format "%-12s %s" parasitics $spef]
} else {
    puts [format "%-12s %s" parasitics "estimated from $parasitics, not extracted"]
}
puts [format "%-12s %s" scenario "SS func"]

read_db $database
read_timing SS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "spef"} {
    read_spef $spef
    check_annotation $spef
} else {
    set_parasitics
    estimate_parasitics -$parasitics
}

# ----------------------------------------------------------------------------
# Cell area by module
# ----------------------------------------------------------------------------
# As in the placed report: every standard cell counts toward the tile's
# area, taps included, and fill is left out. A module's share holds its
# own instances, without the taps and the buffers that repair put on its
# nets at the tile's top level.
set areas [dict create]
set cell_area 0.0
set branch_cells 0
set branch_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} continue
    # A slash behind a backslash belongs to a flattened net name.
    if {![regexp {^((?:[^\\/]|\\.)+)/} [$inst getName] -> module]} {
        set module (top)
        if {[string match clkbuf*u_regfile* [$inst getName]]} {
            incr branch_cells
            set branch_area [expr {$branch_area + $area}]
        }
    }
    dict set areas $module [expr {$area + ([dict exists $areas $module] ? [dict get $areas $module] : 0.0)}]
}

puts "\nCell area by module"
puts [format "  %-16s %10s %7s" module area_um2 share]
foreach {module area} [lsort -stride 2 -index 1 -real -decreasing $areas] {
    puts [format "  %-16s %10.1f %6.1f%%" $module $area [expr {100.0 * $area / $cell_area}]]
}
puts [format "  %-16s %10.1f" total $cell_area]
if {![dict exists $areas u_regfile]} {
    fail "area: no instance under u_regfile"
    finish
}
set regfile_share [expr {100.0 * [dict get $areas u_regfile] / $cell_area}]
puts [format "  (the tree buffers of the gated branches, %d cells and %.1f um2, are in (top))" $branch_cells $branch_area]

# ----------------------------------------------------------------------------
# Read and write slack at SS
# ----------------------------------------------------------------------------
# Read paths start at the entry flops, write paths end at them or at the
# enables of their clock gates.
set entries [lmap cell [all_registers -cells] {
    expr {[string match u_regfile/g_entry* [get_full_name $cell]] ? $cell : [continue]}
}]
set gate_enables [get_pins -quiet -hierarchical u_regfile/g_entry*.u_gate/u_icg/ENA]
if {[llength $entries] != $entry_flops} {
    fail "paths: [llength $entries] entry flops under u_regfile/g_entry*, expected $entry_flops"
}
if {![llength $gate_enables]} {
    fail "paths: no clock gate enable under u_regfile/g_entry*"
}
if {!([llength $entries] && [llength $gate_enables])} {
    finish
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

set checks [list \
    read         max [list -from $entries] \
    write        max [list -to $entries] \
    write_enable max [list -to $gate_enables] \
    read         min [list -from $entries] \
    write        min [list -to $entries] \
    write_enable min [list -to $gate_enables]]

puts "\nRegister file at SS"
puts [format "  %-24s %10.1f %%" regfile_area_share $regfile_share]
puts [format "  %-24s %10d" entry_flops [llength $entries]]
puts [format "\n  %-13s %-6s %10s  %s" path check slack_ps "startpoint -> endpoint"]
set setup_worst {}
foreach {name side arguments} $checks {
    set found [worst_path $side {*}$arguments]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {![llength $found]} {
        fail "paths: no $check path for $name"
        continue
    }
    lassign $found slack start end
    puts [format "  %-13s %-6s %10.1f  %s -> %s" $name $check $slack $start $end]
    if {$slack < 0} {
        fail [format "slack: %s %s slack is %.1f ps" $name $check $slack]
    }
}

finish
