# ============================================================================
# handoff_readback.tcl : slack of the top from its written SDC
# ============================================================================

source flow/scripts/setup.tcl
read_db $build/8_final.odb
read_timing SS
read_spef $build/8_final.spef
read_sdc build/handoff/bfe_top/bfe_top.func.sdc
puts "setup [sta::time_sta_ui [sta::worst_slack_cmd max]] hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
check_setup -verbose -unconstrained_endpoints
