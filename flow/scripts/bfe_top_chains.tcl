# ============================================================================
# bfe_top_chains.tcl : five scan chains of the top
# ============================================================================

# Chains 0 to 3 take the top's clk flops, split by location, and then enter
# the same chain of the first tile through a lockup latch. The tiles are
# already chained one to the next in the netlist. Chain 4 takes the pclk
# flops.
set block [ord::get_db_block]
set clock_net [port_net clk]
set apb_clock_net [port_net pclk]

proc registers_of {clock} {
    set names [dict create]
    foreach inst [all_registers -cells -clock $clock] {
        dict set names [[sta::sta_to_db_inst $inst] getName] 1
    }
    return [lmap flop [scan_flops] {
        expr {[dict exists $names [[lindex $flop 0] getName]] ? $flop : [continue]}
    }]
}

# The tile pin that takes chain i from the top: the load of the scan_in port
# that is a tile's scan_in pin. Detach it, so that the top's segment comes
# in between.
proc first_tile_pin {chain} {
    set port_net [port_net "scan_in\[$chain\]"]
    foreach iterm [$port_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
            $iterm disconnect
            return $iterm
        }
    }
    error "scan_in\[$chain\] reaches no tile's scan_in\[$chain\]"
}

set core_flops [registers_of clk]
set apb_flops  [registers_of pclk]
set core_pairs [synchronizer_pairs $core_flops]
set apb_pairs  [synchronizer_pairs $apb_flops]
set strips [split_by_x [without_second_stages $core_flops $core_pairs] 4]
for {set chain 0} {$chain < 4} {incr chain} {
    set tile_pin [first_tile_pin $chain]
    set end [odb::dbNet_create $block "scan_top_to_tile_$chain"]
    $tile_pin connect $end
    set order [insert_second_stages [u_order [lindex $strips $chain] [expr {4 * $row_height}]] $core_pairs]
    set length [stitch_chain $order [port_net "scan_in\[$chain\]"] $end $clock_net "scan_lockup_$chain" {*}[pin_centre $tile_pin]]
    puts "scan chain $chain: $length top flops, then the tiles"
}

set order [insert_second_stages [u_order [without_second_stages $apb_flops $apb_pairs] [expr {4 * $row_height}]] $apb_pairs]
set end [free_output "scan_out\[4\]" scan_chain_end_4]
set length [stitch_chain $order [port_net "scan_in\[4\]"] $end $apb_clock_net scan_lockup_4 \
    {*}[pin_centre [$block findBTerm "scan_out\[4\]"]]]
puts "scan chain 4: $length pclk flops"

set total [llength [scan_flops]]
if {[llength $core_flops] + [llength $apb_flops] != $total} {
    error "[expr {$total - [llength $core_flops] - [llength $apb_flops]}] scan flops are clocked by neither clk nor pclk"
}
