# runs/probes_s15/clock_mean.tcl : scratch probe of candidate J (runs/candidate_J_s15.rst 3)
# run from a clone's root: FLOW_LEVEL=bfe_top PROBE_BUILD=build/bfe_top PROBE_STAGE=7_drt|8_final openroad -exit -threads 2 THIS
source flow/scripts/setup.tcl
set build $::env(PROBE_BUILD)
set stage $::env(PROBE_STAGE)
read_db $build/$stage.odb
read_timing SS
read_sdc constraints/bfe_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/$stage.spef
set sum 0.0; set n 0
foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    if {$clock ne "clk"} continue
    set t [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $t}]; incr n
}
set mean [expr {$sum / $n}]
puts [format "%s: %d clk registers, mean %.1f ps" $stage $n $mean]
set h [get_property [get_pins {u_h_in.h_ready$_SDFF_PN0_/CLK}] arrival_max_rise]
puts [format "%s: h_ready CLK %.1f ps, %+.1f from the mean" $stage $h [expr {$h - $mean}]]
if {[catch {puts "mean_clock_arrival clk: [mean_clock_arrival clk]"} err]} { puts "mean_clock_arrival: $err" }
set i [[ord::get_db_block] findInst {u_h_in.h_ready$_SDFF_PN0_}]
puts "h_ready master [[$i getMaster] getName] loc [$i getLocation]"
set net [[$i findITerm CLK] getNet]
foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst]; puts "tap [$drv getName] [[$drv getMaster] getName] loc [$drv getLocation]" } }
