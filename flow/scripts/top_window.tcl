# ============================================================================
# top_window.tcl : the top's port registers back inside the port window
# ============================================================================
#
# Reads 7_touchup.odb with its extraction 7_touchup.spef at SS, TT and FF,
# makes delay cells on the own clock chains of port registers that stand
# more than 40 ps after the mean clock arrival SLVT (port_window.tcl), and
# writes 7_window.odb, which the final stage reads. The 10 ps left to
# sign-off's limit of 50 ps cover the difference between this extraction
# and sign-off's. No cell moves and no wire changes, so the database needs
# no routing.

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
source flow/scripts/port_regions.tcl
source flow/scripts/top_clock.tcl
source flow/scripts/port_window.tcl
read_db $build/7_touchup.odb
set corners {SS TT FF}
read_corners $corners
read_macro_corners $corners
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build/7_touchup.spef
}
trim_port_window clk 40.0
foreach corner $corners {
    puts [format "window at %s: setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack $corner max] [worst_slack $corner min]]
}
write_stage 7_window
