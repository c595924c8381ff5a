# ============================================================================
# report.tcl : placed figures of one level
# ============================================================================

estimate_parasitics -placement
set report $build/4_place.rpt
set channel [open $report w]

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------
lassign [content_area] cell_area block_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set counts [dict create total 0 L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match TAPCELL* $master]} continue
    dict incr counts total
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        dict incr counts $vt
    }
}
set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts total])}]

puts $channel [format "%-24s %s" level $level]
puts $channel [format "%-24s %d" cells [dict get $counts total]]
puts $channel [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $channel [format "%-24s %.1f" block_area_um2 $block_area]
puts $channel [format "%-24s %.1f" core_area_um2 $core_area]
puts $channel [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $block_area) / $core_area}]]
puts $channel [format "%-24s %.1f" slvt_pct $slvt_share]

# ----------------------------------------------------------------------------
# Timing at SS, ideal clocks
# ----------------------------------------------------------------------------
puts $channel [format "%-24s %.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "%-24s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "%-24s %.1f" hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
puts [exec cat $report]

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $build/4_place.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_place.electrical.rpt

# ----------------------------------------------------------------------------
# Tile modules and the register file
# ----------------------------------------------------------------------------
if {$level eq "bfe_tile"} {
    set areas [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} continue
        set module [lindex [split [$inst getName] /] 0]
        if {$module eq [$inst getName]} {
            set module (top)
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[dict exists $areas $module]} {
            set area [expr {$area + [dict get $areas $module]}]
        }
        dict set areas $module $area
    }

    set entries [lmap cell [all_registers -cells] {
        expr {[string match u_regfile/g_entry* [get_full_name $cell]] ? $cell : [continue]}
    }]
    # A path from find_timing_paths is freed by the next search, so its
    # figures are taken at once.
    set path [lindex [find_timing_paths -from $entries -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set read_slack [get_property $path slack]
    set read_end   [get_full_name [get_property $path endpoint]]
    set path [lindex [find_timing_paths -to $entries -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set write_slack [get_property $path slack]
    set write_start [get_full_name [get_property $path startpoint]]

    set channel [open $build/4_place.modules.rpt w]
    puts $channel [format "%-16s %10s %7s" module area_um2 share]
    foreach {module area} [lsort -stride 2 -index 1 -real -decreasing $areas] {
        puts $channel [format "%-16s %10.1f %6.1f%%" $module $area [expr {100.0 * $area / $cell_area}]]
    }
    puts $channel ""
    puts $channel [format "%-24s %.1f" regfile_read_slack_ps $read_slack]
    puts $channel [format "%-24s %s" regfile_read_endpoint $read_end]
    puts $channel [format "%-24s %.1f" regfile_write_slack_ps $write_slack]
    puts $channel [format "%-24s %s" regfile_write_startpoint $write_start]
    close $channel
    puts [exec cat $build/4_place.modules.rpt]
}
