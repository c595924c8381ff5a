# ============================================================================
# bfe_tile_chains.tcl : four scan chains of the tile
# ============================================================================

# Each chain takes one vertical strip of the tile and runs up and back down
# it, between its scan_in and scan_out beside the clock pin.
set clock_net [port_net clk]
set strips [split_by_x [scan_flops] $scan_chains]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [u_order [lindex $strips $chain] [expr {4 * $row_height}]]
    set start [port_net "scan_in\[$chain\]"]
    set end   [free_output "scan_out\[$chain\]" "scan_chain_end_$chain"]
    set pin [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set length [stitch_chain $order $start $end $clock_net "scan_lockup_$chain" {*}[pin_centre $pin]]
    puts "scan chain $chain: $length flops"
}
