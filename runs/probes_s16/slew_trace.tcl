# ============================================================================
# runs/probes_s16/slew_trace.tcl : worst clock-pin and signal slew, traced
# ============================================================================
# FLOW_LEVEL=bfe_top PROBE_BUILD=build/bfe_top PROBE_CORNER=TT|SS openroad -exit -threads 2 THIS

source flow/scripts/setup.tcl
set build $::env(PROBE_BUILD)
set corner $::env(PROBE_CORNER)
read_db $build/8_final.odb
read_timing $corner
read_sdc constraints/bfe_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/8_final.spef

proc trace_pin {name} {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
    puts [format "pin %s slew %.1f ps" $name [expr {[get_property $pin slew_max] }]]
    puts [format "  net %s: %d loads, driver %s (%s), driver input slew %.1f ps" \
        [get_full_name $net] $loads [get_full_name $driver] \
        [get_property [get_cells -of_objects $driver] ref_name] \
        [get_property [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] 0] slew_max]]
    set driver_inst [[sta::sta_to_db_pin $driver] getInst]
    report_net -digits 1 [get_full_name $net]
    puts "  driver at [$driver_inst getLocation], sink at [[[sta::sta_to_db_pin $pin] getInst] getLocation]"
}

if {$corner eq "TT"} {
    trace_pin {u_bcast.g_column[3].column_data[35]$_DFF_P_/CLK}
} else {
    trace_pin {_12239_/A}
}
report_checks -path_delay min -through [get_pins {u_drain.capture_data[14]$_DFF_P_/D}] -format full_clock_expanded -fields {slew cap fanout} -digits 1
