# ============================================================================
# bfe_top.common.sdc : top drivers, loads, derates and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set h_inputs     [get_ports {h_valid h_data[*] h_last}]
set h_outputs    [get_ports {h_ready}]
set rpt_inputs   [get_ports {rpt_ready}]
set rpt_outputs  [get_ports {rpt_valid rpt_data[*] rpt_last}]
set pt_inputs    [get_ports {pt_in[*]}]
set pt_outputs   [get_ports {pt_out[*]}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set apb_scan_in   [get_ports {scan_in[4]}]
set apb_scan_out  [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk rst_n pclk presetn scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $h_inputs $rpt_inputs $pt_inputs $apb_inputs]
set_load 10.0 [concat $h_outputs $rpt_outputs $pt_outputs $apb_outputs [get_ports {scan_out[*]}]]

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

# The SRAM views are characterized at the typical corner only. They are
# derated by 10% in both directions at every corner, which covers the slow
# corner's late side and the fast corner's early side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# clk and pclk are asynchronous. Every crossing is a two-flop synchronizer or
# held data qualified by one, so the data only needs a bound of one core
# period against its synchronized qualifier, and hold does not apply.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and presetn are asynchronous inputs. rst_n is sampled by the two
# flops of a bfe_reset_sync on clk, presetn by one on pclk and one on clk,
# for assertion and release alike, and no flop has an asynchronous reset.
# Both are bounded to one clk period, so that the clk side sees presetn
# released before the pclk logic leaves its reset.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Budget against the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
