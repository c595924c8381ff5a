# ============================================================================
# handoff_sdc.tcl : one mode's constraints, written out resolved
# ============================================================================
#
#   FLOW_LEVEL=bfe_top HANDOFF_MODE=func HANDOFF_OUT=build/handoff/bfe_top.func.sdc \
#       openroad -exit scripts/handoff_sdc.tcl
#
# The sign-off constraints refer port delays to the register nearest the
# mean clock arrival, found by a helper of the sign-off tool. The written
# file names that register's clock pin instead, so that it reads without
# the helper. The reference is chosen at the slow corner.

source flow/scripts/setup.tcl
set mode $::env(HANDOFF_MODE)
set out  $::env(HANDOFF_OUT)

read_db $build/8_final.odb
read_timing SS
read_spef $build/8_final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 3 $out
set channel [open $out r]
set text [read $channel]
close $channel
foreach word {at_mean_arrival mean_clock_arrival clock_arrival} {
    if {[string first $word $text] >= 0} { error "$out still names $word" }
}
set references [regexp -all -- {-reference_pin} $text]
puts "handoff_sdc: $level $mode: [string length $text] bytes, $references delays with a reference pin"
