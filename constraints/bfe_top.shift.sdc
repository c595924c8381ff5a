# ============================================================================
# bfe_top.shift.sdc : top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000.0 [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 30.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is high while shifting, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high while shifting, so the reset synchronizers are bypassed
# and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]

source constraints/bfe_top.common.sdc

# ----------------------------------------------------------------------------
# Core clock ports against the tester
# ----------------------------------------------------------------------------
set core_clock   [at_mean_arrival clk]
set core_inputs  [concat $h_inputs $rpt_inputs $pt_inputs $core_scan_in]
set core_outputs [concat $h_outputs $rpt_outputs $pt_outputs $core_scan_out]

set_input_delay  {*}$core_clock -max 3000.0 $core_inputs
set_input_delay  {*}$core_clock -min    0.0 $core_inputs
set_output_delay {*}$core_clock -max 3000.0 $core_outputs
set_output_delay {*}$core_clock -min    0.0 $core_outputs

# ----------------------------------------------------------------------------
# APB clock ports against the tester
# ----------------------------------------------------------------------------
set apb_clock        [at_mean_arrival pclk]
set apb_test_inputs  [concat $apb_inputs $apb_scan_in]
set apb_test_outputs [concat $apb_outputs $apb_scan_out]

set_input_delay  {*}$apb_clock -max 3000.0 $apb_test_inputs
set_input_delay  {*}$apb_clock -min    0.0 $apb_test_inputs
set_output_delay {*}$apb_clock -max 3000.0 $apb_test_outputs
set_output_delay {*}$apb_clock -min    0.0 $apb_test_outputs
