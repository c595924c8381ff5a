# ============================================================================
# annotation.tcl : drivers that the read SPEF leaves without parasitics
# ============================================================================

# A driver with no load has no wire, so the extractor writes no net for it.
proc dangling {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return 1
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1}]
}

# The drivers that report_parasitic_annotation lists, as two lists: those
# with no load, and the others with the reason.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set dangling {}
    set missed {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} continue
        set pin [string trim $line]
        if {$pin eq "" || $section eq ""} continue
        if {$section eq "unannotated" && [dangling $pin]} {
            lappend dangling $pin
        } else {
            lappend missed "$pin ($section)"
        }
    }
    if {$section eq ""} {
        lappend missed "(no count from report_parasitic_annotation)"
    }
    return [list $dangling $missed]
}

# Prints the counts and fails on every driver that has a load.
proc check_annotation {spef} {
    lassign [unannotated_drivers] dangling missed
    puts [format "%-14s %d drivers without parasitics, %d of them with no load" annotation \
        [expr {[llength $dangling] + [llength $missed]}] [llength $dangling]]
    foreach pin [lrange $missed 0 9] {
        fail "parasitics: no parasitics from $spef at $pin"
    }
    if {[llength $missed] > 10} {
        fail "parasitics: [expr {[llength $missed] - 10}] more drivers with loads and no parasitics"
    }
}
