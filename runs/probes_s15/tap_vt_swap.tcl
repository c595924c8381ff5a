# runs/probes_s15/tap_vt_swap.tcl : scratch probe of candidate J (runs/candidate_J_s15.rst 3), one corner a session
# run from a clone's root: FLOW_LEVEL=bfe_top PROBE_BUILD=build/bfe_top PROBE_CORNER=SS|TT|FF openroad -exit -threads 2 THIS
# It changes the database in memory only and writes nothing.
# Scratch probe: h_ready's arrival against the mean clock arrival when delay
# cells of its own tap chain are swapped from LVT to SLVT (same footprint).
source flow/scripts/setup.tcl
set build $::env(PROBE_BUILD)
set corner $::env(PROBE_CORNER)
read_db $build/8_final.odb
read_timing $corner
read_sdc constraints/bfe_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/8_final.spef
set pin [get_pins {u_h_in.h_ready$_SDFF_PN0_/CLK}]
proc show {label} {
    global pin corner
    set mean [mean_clock_arrival clk]
    set t [get_property $pin arrival_max_rise]
    # all clk registers' mean, as sign-off's figure
    puts [format "%s %s: h_ready %.1f, mean_clock_arrival %.1f" $corner $label $t $mean]
}
show "as built"
set chain {}
for {set i 5216} {$i <= 5230} {incr i} { lappend chain clock_early_delay$i }
lappend chain clock_early_delay5469
set block [ord::get_db_block]
set db [ord::get_db]
set n 0
foreach name $chain {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set fast [string map {_L _SL} $master]
    set new [$db findMaster $fast]
    if {$new eq "NULL"} { puts "no $fast"; continue }
    # only cells that drive one load on this chain
    set fanout 0
    foreach it [[[$inst findITerm Y] getNet] getITerms] { if {[$it isInputSignal]} { incr fanout } }
    $inst swapMaster $new
    incr n
    if {$n % 4 == 0} { show "$n of the chain's cells SLVT (fanout of the last $fanout)" }
}
