# ============================================================================
# extract.tcl : OpenRCX extraction of a routed database
# ============================================================================

source flow/scripts/setup.tcl
set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
