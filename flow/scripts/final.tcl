# ============================================================================
# final.tcl : final database, DEF, netlist, SPEF and routed timing
# ============================================================================
#
# Reads 7_touchup.odb (the top: 7_window.odb, FLOW_FINAL_FROM) and writes 8_final.odb, .def, .v (logic cells only) and
# .spef (OpenRCX with the platform's rules), then reports timing at SS and FF
# on the extracted parasitics.

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
set from 7_touchup
if {[info exists ::env(FLOW_FINAL_FROM)]} {
    set from $::env(FLOW_FINAL_FROM)
}
read_db $build/$from.odb
global_connect

# A net named like an instance makes its SPEF nodes read as that
# instance's pins (STA-1652), so such a net is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}
write_stage 8_final

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
write_def $build/8_final.def

# Taps, fill and decap have no logic and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        set name [$master getName]
        if {$type eq "CORE_WELLTAP" || [string match FILLER* $name] || [string match DECAP* $name]} {
            lappend physical_only $name
        }
    }
}
write_verilog -remove_cells $physical_only $build/8_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_final.spef

# ----------------------------------------------------------------------------
# Routed timing at SS and FF
# ----------------------------------------------------------------------------
set corners {SS FF}
read_corners $corners
if {$level eq "bfe_top"} {
    read_macro_corners $corners
}
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build/8_final.spef
}
report_stage 8_final $corners
