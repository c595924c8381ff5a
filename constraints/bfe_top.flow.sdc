# ============================================================================
# bfe_top.flow.sdc : top constraints for synthesis and placement
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1000.0 [get_ports clk]
create_clock -name pclk -period 5000.0 [get_ports pclk]
set_clock_uncertainty -setup 30.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk pclk}]

source constraints/bfe_top.common.sdc

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set_input_delay  {*}$core_clock -max 450.0 [concat $h_inputs $pt_inputs]
set_input_delay  {*}$core_clock -min   0.0 [concat $h_inputs $pt_inputs]
set_output_delay {*}$core_clock -max 450.0 [concat $h_outputs $pt_outputs]
set_output_delay {*}$core_clock -min   0.0 [concat $h_outputs $pt_outputs]

set_input_delay  {*}$core_clock -max 500.0 $rpt_inputs
set_input_delay  {*}$core_clock -min   0.0 $rpt_inputs
set_output_delay {*}$core_clock -max 500.0 $rpt_outputs
set_output_delay {*}$core_clock -min   0.0 $rpt_outputs

set_input_delay  {*}$apb_clock -max 2250.0 $apb_inputs
set_input_delay  {*}$apb_clock -min    0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 2250.0 $apb_outputs
set_output_delay {*}$apb_clock -min    0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# scan_en and test_mode stay free, so that repair sees the shift paths beside
# the functional ones. They are static at speed and get no delay. The chain
# ends get a minimum delay only, so that hold is repaired and setup is left
# to the shift mode.
set_input_delay  {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

# Each tile's chain ends in its own lockup latch, so a tile's scan_out
# changes after the falling edge and the link to the top's first flop of the
# chain, 300 to 400 um away in the south strip, has half a period. The link
# is live only while scan_en is 1, in shift at 100 MHz, where sign-off's
# shift mode times it, so its setup check at the functional clock is left
# out here.
set_false_path -setup -through [get_pins {g_tile*/scan_out*}]
set_input_delay  {*}$apb_clock  -min 0.0 $apb_scan_in
set_output_delay {*}$apb_clock  -min 0.0 $apb_scan_out
