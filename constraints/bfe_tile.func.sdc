# ============================================================================
# bfe_tile.func.sdc : tile constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000.0 [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is low in functional operation, so the scan muxes select D.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/bfe_tile.common.sdc

# ----------------------------------------------------------------------------
# Ports against the top
# ----------------------------------------------------------------------------
# A top-to-tile path gets 600 ps on the top side and 400 ps inside the tile,
# because the top's array-interface registers are balanced to the tile's flops.
set tile_clock [at_mean_arrival clk]
set tile_data_inputs  [get_ports {rst_n ld_valid ld_data[*] dr_grant cfg_sweeps[*] cfg_threshold[*]}]
set tile_data_outputs [get_ports {dr_req dr_valid dr_data[*] dr_last busy}]

set_input_delay  {*}$tile_clock -max 600.0 $tile_data_inputs
set_input_delay  {*}$tile_clock -min   0.0 $tile_data_inputs
set_output_delay {*}$tile_clock -max 600.0 $tile_data_outputs
set_output_delay {*}$tile_clock -min   0.0 $tile_data_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chain ends carry the functional budget, and the false paths below take
# them out of this mode.
set_input_delay  {*}$tile_clock -max 600.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$tile_clock -min   0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tile_clock -max 600.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tile_clock -min   0.0 [get_ports {scan_out[*]}]

# The tester drives scan_in and reads scan_out only while shifting, and the
# shift mode times both. The SI arcs of the scan flops do not depend on SE,
# so case analysis alone leaves these paths timed at speed.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]
