# ============================================================================
# bfe_top_chains.tcl : five scan chains of the top
# ============================================================================

# Chains 0 to 3 run through the tiles, which are chained one to the next in
# the netlist, and then through the top's clk flops, split by location, to
# the port through a lockup latch. The tile's own chain ends in a lockup
# latch, so its scan_out changes after the falling edge and the top's first
# flop needs none. Chain 4 takes the pclk flops. Each latch sits beside its
# chain's last flop, on that flop's clock leaf, since its output has half a
# shift period to the port.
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

# The tile pin that ends chain i inside the array: the scan_out[i] pin of
# the one tile whose chain i reaches no other tile. The port is taken off
# its net, so that the top's segment comes in between and every tile pin
# keeps the connection that the RTL gives it.
proc last_tile_net {chain} {
    set pin "scan_out\[$chain\]"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set onward 0
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock] && [$load isInputSignal]} {
                set onward 1
            }
        }
        if {!$onward} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "chain $chain: [llength $found] tiles end it, expected one"
    }
    return [lindex $found 0]
}

set core_flops [registers_of clk]
set apb_flops  [registers_of pclk]
set core_pairs [synchronizer_pairs $core_flops]
set apb_pairs  [synchronizer_pairs $apb_flops]
set strips [split_by_x [without_second_stages $core_flops $core_pairs] 4]
for {set chain 0} {$chain < 4} {incr chain} {
    set end [free_output "scan_out\[$chain\]" scan_chain_end_$chain]
    set tile_pin [last_tile_net $chain]
    set order [insert_second_stages [u_order [lindex $strips $chain] [expr {4 * $row_height}]] $core_pairs]
    set length [stitch_chain $order [$tile_pin getNet] $end $clock_net "scan_lockup_$chain" \
        {*}[lrange [lindex $order end] 1 2]]
    puts "scan chain $chain: the tiles, then $length top flops"
}

set order [insert_second_stages [u_order [without_second_stages $apb_flops $apb_pairs] [expr {4 * $row_height}]] $apb_pairs]
set end [free_output "scan_out\[4\]" scan_chain_end_4]
set length [stitch_chain $order [port_net "scan_in\[4\]"] $end $apb_clock_net scan_lockup_4 \
    {*}[lrange [lindex $order end] 1 2]]
puts "scan chain 4: $length pclk flops"

set total [llength [scan_flops]]
if {[llength $core_flops] + [llength $apb_flops] != $total} {
    error "[expr {$total - [llength $core_flops] - [llength $apb_flops]}] scan flops are clocked by neither clk nor pclk"
}
