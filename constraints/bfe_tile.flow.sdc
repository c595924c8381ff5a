# ============================================================================
# bfe_tile.flow.sdc : tile constraints for synthesis and placement
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000.0 [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

source constraints/bfe_tile.common.sdc

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set tile_clock [at_mean_arrival clk]
set tile_data_inputs  [get_ports {rst_n ld_valid ld_data[*] dr_grant cfg_sweeps[*] cfg_threshold[*]}]
set tile_data_outputs [get_ports {dr_req dr_valid dr_data[*] dr_last busy}]

set_input_delay  {*}$tile_clock -max 600.0 $tile_data_inputs
set_input_delay  {*}$tile_clock -min   0.0 $tile_data_inputs
set_output_delay {*}$tile_clock -max 600.0 $tile_data_outputs
set_output_delay {*}$tile_clock -min   0.0 $tile_data_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# scan_en and test_mode stay free, so that repair sees the shift paths beside
# the functional ones. They are static at speed and get no delay. The chain
# ends get a minimum delay only, so that hold is repaired and setup is left
# to the shift mode.
set_input_delay  {*}$tile_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tile_clock -min 0.0 [get_ports {scan_out[*]}]
