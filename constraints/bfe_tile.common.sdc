# ============================================================================
# bfe_tile.common.sdc : tile drivers, loads and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set tile_inputs  [get_ports {clk rst_n ld_valid ld_data[*] dr_grant cfg_sweeps[*] cfg_threshold[*] scan_en test_mode scan_in[*]}]
set tile_outputs [get_ports {dr_req dr_valid dr_data[*] dr_last busy scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $tile_inputs
set_load 10.0 $tile_outputs

# The library limit of 320 ps also binds pins that have none of their own,
# such as those of the tile's and the SRAMs' views.
set_max_transition 320.0 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Budget against the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
