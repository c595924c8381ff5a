# ============================================================================
# bfe_top.views.sdc : top constraints for writing its timing views
# ============================================================================

# The views are characterized without set_driving_cell and without port
# delays, as the tile's are: a driving cell would be counted into every arc,
# and the arcs of a model start and end at the ports. Scan enable and test
# mode are left free, so that the views hold the scan arcs beside the
# functional ones.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1000.0 [get_ports clk]
create_clock -name pclk -period 5000.0 [get_ports pclk]
set_clock_uncertainty -setup 30.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Loads and limits
# ----------------------------------------------------------------------------
set_load 10.0 [get_ports {h_ready rpt_valid rpt_data[*] rpt_last pt_out[*] apb_prdata[*] apb_pready apb_pslverr irq scan_out[*]}]
set_max_transition 320.0 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Typical-only SRAM views, derated as in the sign-off constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# clk and pclk are asynchronous and meet only at synchronizers, as in the
# sign-off constraints.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
