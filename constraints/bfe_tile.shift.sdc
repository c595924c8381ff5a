# ============================================================================
# bfe_tile.shift.sdc : tile constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is high while shifting, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high while shifting, so every clock gate is open.
set_case_analysis 1 [get_ports test_mode]

source constraints/bfe_tile.common.sdc

# ----------------------------------------------------------------------------
# Ports against the tester
# ----------------------------------------------------------------------------
set tile_clock   [at_mean_arrival clk]
set tile_inputs  [get_ports {rst_n ld_valid ld_data[*] dr_grant cfg_sweeps[*] cfg_threshold[*] scan_in[*]}]
set tile_outputs [get_ports {dr_req dr_valid dr_data[*] dr_last busy scan_out[*]}]

set_input_delay  {*}$tile_clock -max 3000.0 $tile_inputs
set_input_delay  {*}$tile_clock -min    0.0 $tile_inputs
set_output_delay {*}$tile_clock -max 3000.0 $tile_outputs
set_output_delay {*}$tile_clock -min    0.0 $tile_outputs
