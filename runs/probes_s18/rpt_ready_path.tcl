# rpt_ready_path.tcl : the worst setup path of K1's sign-off slack check,
# read again with its hold side, at one corner a session.
#
#   openroad -no_splash -exit rpt_ready_path.tcl   (env RUN = a signoff --out
#   folder, CORNER = SS or FF, ROOT = the clone that ran it)
#
# Reads the files that sign-off wrote for that corner (its Liberty list,
# final.odb, CORNER.spef and the func SDC) and reports the paths into
# u_report.read_slot[1]. It judges nothing.
set run $::env(RUN)
set corner $::env(CORNER)
set cmd [open $run/timing/func/$corner/sta.tcl]
set text [read $cmd]
close $cmd
regexp {set ::so::libs \[list ([^\n]*)\]} $text -> libs
foreach lib [subst $libs] { read_liberty $lib }
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/$corner.spef] 1]
read_spef $run/parasitics/$corner.spef
sta::set_path_divider /
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $::env(ROOT)
read_sdc constraints/bfe_top.func.sdc
set end {u_report.read_slot[1]$_SDFFE_PN0P_/D}
puts "== $corner setup into $end"
report_checks -path_delay max -through [get_ports rpt_ready] -to [get_pins $end] -fields {slew cap fanout} -digits 4
puts "== $corner hold into $end"
report_checks -path_delay min -through [get_ports rpt_ready] -to [get_pins $end] -fields {slew cap fanout} -digits 4
foreach cell {hold5784 hold5900} {
    puts "== $corner worst hold and setup through $cell"
    report_checks -path_delay min -through [get_pins $cell/Y] -group_path_count 4 -endpoint_path_count 1 -format end
    report_checks -path_delay max -through [get_pins $cell/Y] -group_path_count 4 -endpoint_path_count 1 -format end
}
