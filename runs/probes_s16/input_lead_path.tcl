# ============================================================================
# runs/probes_s16/input_lead_path.tcl : ld_data_q[0] hold path, lead buffers
# ============================================================================
# FLOW_LEVEL=bfe_tile PROBE_DB=FOLDER/STAGE.odb openroad -exit -threads 2 THIS
source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
read_db $::env(PROBE_DB)
read_corners {SS FF}
set_parasitics
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match input_lead_buffer_* [$inst getName]]} {
        puts "lead buffer [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    }
}
report_checks -to [get_pins {ld_data_q[0]$_DFF_P_/D}] -path_delay min -scenes SS -format full_clock_expanded -digits 1 -fields {cap slew fanout}
