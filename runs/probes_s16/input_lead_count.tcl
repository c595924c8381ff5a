# ============================================================================
# runs/probes_s16/input_lead_count.tcl : ld_data clocks and hold cells
# ============================================================================
# FLOW_LEVEL=bfe_tile PROBE_DB=FOLDER/6_grt.odb openroad -exit -threads 2 THIS
# Placement estimates with the platform's clock RC, so figures differ from the
# tree stage's own (M5 clock RC).
source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
source flow/scripts/enable_lead.tcl
read_db $::env(PROBE_DB)
read_corners {SS FF}
set_parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source runs/probes_s16/input_lead.tcl
report_input_registers {ld_data_q*} [file rootname [file tail $::env(PROBE_DB)]]
count_input_hold {ld_data_q*}
