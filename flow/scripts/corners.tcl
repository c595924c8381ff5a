# ============================================================================
# corners.tcl : slow and fast corners in one session
# ============================================================================

# Standard cells only. The tile holds no macros, and the top reads its views
# one corner a session.
proc read_corners {corners} {
    global platform
    set lib $platform/lib/NLDM
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt {LVT SLVT RVT} {
            read_liberty -corner $corner $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
    }
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------
proc worst_slack {corner side} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    return [get_property $path slack]
}

proc report_stage {name corners} {
    global build
    set report $build/$name.rpt
    set channel [open $report w]
    puts $channel [format "%-8s %10s %10s %10s" corner setup_ps tns_ns hold_ps]
    foreach corner $corners {
        set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
        puts $channel [format "%-8s %10.1f %10.3f %10.1f" $corner \
            [worst_slack $corner max] [expr {[sta::time_sta_ui $tns] / 1000.0}] [worst_slack $corner min]]
    }
    close $channel

    sta::redirect_file_append_begin $report
    foreach corner $corners {
        puts "\n$corner"
        report_clock_latency -scenes $corner -digits 1
        report_clock_skew -setup -scenes $corner -digits 1
    }
    sta::redirect_file_end
    puts [exec cat $report]

    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $build/$name.paths.rpt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
        -digits 1 >> $build/$name.paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$name.electrical.rpt
}

# The top's macros for each corner: the SRAMs have one view for every
# corner, the tile a view a corner written from its routed database.
proc read_macro_corners {corners} {
    global platform tile_views
    set lib $platform/lib/NLDM
    foreach corner $corners {
        read_liberty -corner $corner $lib/fakeram_256x128.lib
        read_liberty -corner $corner $lib/fakeram7_128x64.lib
        read_liberty -corner $corner $tile_views/bfe_tile_[string tolower $corner].lib
    }
}
