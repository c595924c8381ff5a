# ============================================================================
# top_views.tcl : the top's hand-off views from its final database
# ============================================================================
#
# Run once a corner (FLOW_CORNER = SS, TT or FF), each in a session of its
# own: with several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses in the chip. The SS session also
# writes the LEF abstract.

source flow/scripts/setup.tcl
set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views

read_db $build/8_final.odb
read_timing $corner
read_sdc constraints/bfe_top.views.sdc
set_propagated_clock [all_clocks]
read_spef $build/8_final.spef

set name bfe_top_[string tolower $corner]
write_timing_model -library_name $name -cell_name bfe_top $views/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/bfe_top.lef
}
report_clock_latency -digits 1
report_clock_min_period
