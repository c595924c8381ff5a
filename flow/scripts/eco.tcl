# ============================================================================
# eco.tcl : timing ECO on the routed database of either level
# ============================================================================
#
# Reads 7_drt.odb with its extraction 7_drt.spef (extract.tcl) and writes
# 7_eco.odb.
# Only when setup or hold misses at SS or FF are the cells repaired, the new
# and resized cells legalized with every other cell locked, and their nets'
# wires destroyed and routed again. Extraction drops the router's patches
# from the database in memory, so it runs only after the database is written.

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
read_db $build/7_drt.odb
set corners {SS FF}
read_corners $corners
if {$level eq "bfe_top"} {
    read_macro_corners $corners
}
set_repair_cells
set_parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc read_routed {spef} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

proc worst_of {side} {
    global corners
    set worst 1e9
    foreach corner $corners {
        set worst [expr {min($worst, [worst_slack $corner $side])}]
    }
    return $worst
}

read_routed $build/7_drt.spef
set setup_before [worst_of max]
set hold_before  [worst_of min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

if {$setup_before >= 0.0 && $hold_before >= 0.0} {
    puts "no ECO needed"
    write_stage 7_eco
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_utilization [expr {100 * $utilization_max}]
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -hold -hold_margin 5.0 -max_utilization [expr {100 * $utilization_max}]
unset_dont_use $slvt

# New and resized cells move, every other cell stays.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO cells: [llength $changed]"

set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $build/7_eco.drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement
if {![design_is_routed]} {
    error "$level has unrouted nets after the ECO"
}
write_stage 7_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
read_routed $build/7_eco.spef
puts [format "after ECO: setup %.1f ps (was %.1f), hold %.1f ps (was %.1f)" \
    [worst_of max] $setup_before [worst_of min] $hold_before]
