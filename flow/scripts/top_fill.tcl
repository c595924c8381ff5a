# ============================================================================
# top_fill.tcl : wide fill cells in the top's free area
# ============================================================================
#
# The top's outline leaves about half of its core free. One- and two-site
# fillers there came to 5.7 million instances (P14), and the sign-off run
# outgrew the machine's memory on them. The fill is placed again with the
# platform's decap cells first, as its stock fill list has them, which takes
# about a tenth of the instances.

source flow/scripts/setup.tcl
read_db $build/8_final.odb

# Fill
remove_fillers
set fill_cells {}
foreach vt {L SL R} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement

# Count
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_cells $master] >= 0} {
        dict incr counts $master
    }
}
set total 0
dict for {master count} $counts {
    puts [format "%-24s %9d" $master $count]
    incr total $count
}
puts [format "%-24s %9d" "fill cells" $total]

write_stage 8_final
write_def $build/8_final.def
