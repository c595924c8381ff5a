# ============================================================================
# bfe_tile.views.sdc : tile constraints for writing its timing views
# ============================================================================
#
# The views are characterized without set_driving_cell on the ports: the
# model would otherwise count the input driver's delay into every arc, and
# the top already times its own driver of each tile pin. Port delays are
# left out too, since the model's arcs start and end at the ports. The
# tile's derates stay, as inside the tile the paths were closed with them.
# Scan enable and test mode are left free, so that the views hold the scan
# arcs that the top's shift mode needs beside the functional ones.

create_clock -name clk -period 1000.0 [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

set_load 10.0 [get_ports {dr_req dr_valid dr_data[*] dr_last busy scan_out[*]}]
set_max_transition 320.0 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
