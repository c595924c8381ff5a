# ============================================================================
# bfe_top.func.sdc : top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1000.0 [get_ports clk]
create_clock -name pclk -period 5000.0 [get_ports pclk]
set_clock_uncertainty -setup 30.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is low in functional operation, so the scan muxes select D.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so the reset synchronizers are in
# use and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/bfe_top.common.sdc

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 450.0 $h_inputs
set_input_delay  {*}$core_clock -min   0.0 $h_inputs
set_output_delay {*}$core_clock -max 450.0 $h_outputs
set_output_delay {*}$core_clock -min   0.0 $h_outputs

set_input_delay  {*}$core_clock -max 500.0 $rpt_inputs
set_input_delay  {*}$core_clock -min   0.0 $rpt_inputs
set_output_delay {*}$core_clock -max 500.0 $rpt_outputs
set_output_delay {*}$core_clock -min   0.0 $rpt_outputs

set_input_delay  {*}$core_clock -max 450.0 $pt_inputs
set_input_delay  {*}$core_clock -min   0.0 $pt_inputs
set_output_delay {*}$core_clock -max 450.0 $pt_outputs
set_output_delay {*}$core_clock -min   0.0 $pt_outputs

# ----------------------------------------------------------------------------
# APB clock interface
# ----------------------------------------------------------------------------
set apb_clock [at_mean_arrival pclk]

set_input_delay  {*}$apb_clock -max 2250.0 $apb_inputs
set_input_delay  {*}$apb_clock -min    0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 2250.0 $apb_outputs
set_output_delay {*}$apb_clock -min    0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chain ends carry the functional budget of their clock, and the false
# paths below take them out of this mode.
set_input_delay  {*}$core_clock -max 450.0 $core_scan_in
set_input_delay  {*}$core_clock -min   0.0 $core_scan_in
set_input_delay  {*}$apb_clock -max 2250.0 $apb_scan_in
set_input_delay  {*}$apb_clock -min    0.0 $apb_scan_in
set_output_delay {*}$core_clock -max 450.0 $core_scan_out
set_output_delay {*}$core_clock -min   0.0 $core_scan_out
set_output_delay {*}$apb_clock -max 2250.0 $apb_scan_out
set_output_delay {*}$apb_clock -min    0.0 $apb_scan_out

# The tester drives scan_in and reads scan_out only while shifting, and the
# shift mode times both. The SI arcs of the scan flops do not depend on SE,
# so case analysis alone leaves these paths timed at speed.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

# The chain links into each tile, and from the last tile to the top's first
# flop of each chain, reach only SI pins, and every scan flop takes D while
# scan_en is held at 0 (each SE pin is driven from the scan_en port alone, as
# scripts/scan_shift_top.sh traces). These half-cycle links, launched by
# each tile's own lockup latch, change no register in this mode, and the
# shift mode times them.
set_false_path -setup -through [get_pins {g_tile*/scan_in*}]
set_false_path -setup -through [get_pins {g_tile*/scan_out*}]
