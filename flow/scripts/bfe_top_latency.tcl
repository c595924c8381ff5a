# ============================================================================
# bfe_top_latency.tcl : planned clock arrival of the drain capture
# ============================================================================

# The registers that capture tile outputs hang on the trunk and are balanced
# to the tiles' own flops, while the tiles' views put their internal clock
# latency into every output arc. With ideal clocks at placement, those
# registers get the tiles' latency as an ideal latency, so that the
# comparison is the one the tree will make. This is a wish for the tree
# builder and never part of the sign-off constraints.
set view [open $tile_views/bfe_tile_ss.lib]
set text [read $view]
close $view
set latencies [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text]
set tile_latency [expr {([lindex $latencies 1] + [lindex $latencies 3]) / 2}]

set block [ord::get_db_block]
set captures [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && ![string match scan_out* [[$iterm getMTerm] getName]]} {
            foreach register [registers_after [$iterm getNet] 12] {
                dict set captures [$register getName] $register
            }
        }
    }
}
foreach register [dict values $captures] {
    set_clock_latency $tile_latency [get_pins [$register getName]/CLK]
}
puts [format "drain capture: %d registers at %.1f ps ideal latency" [dict size $captures] $tile_latency]
