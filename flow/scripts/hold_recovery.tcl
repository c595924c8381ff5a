# ============================================================================
# hold_recovery.tcl : removal of hold buffers that timing no longer needs
# ============================================================================

# Hold buffers are placed on the wire and clock estimates of their own
# stage. Once the tree is balanced again and the wires are routed, many
# endpoints hold far more slack than the margin, so each buffer whose
# delay the worst path through it can spare at every corner is removed.
# The stage's hold repair runs next and tops up what falls short.
proc cell_delay_on_path {path name} {
    set input ""
    set output ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} {
            set input [get_property $point arrival]
        } elseif {$pin eq "$name/Y"} {
            set output [get_property $point arrival]
        }
    }
    if {$input eq "" || $output eq ""} {
        error "hold recovery: the path through $name/Y does not pass its input"
    }
    return [expr {$output - $input}]
}

# remove_buffers refuses hold buffers (RSZ-0097), so each one is taken out
# in the database: its loads move to its input net.
proc remove_hold_buffer {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
        return 0
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    return 1
}

proc recover_hold {margin corners} {
    set names [lsort [lmap cell [get_cells -quiet hold*] {
        expr {[regexp {^(BUF|HB)} [get_property $cell ref_name]] ? [get_full_name $cell] : [continue]}
    }]]
    set removed 0
    set kept 0
    foreach name $names {
        if {[get_property [get_pins $name/Y] slack_min] < $margin} {
            incr kept
            continue
        }
        set spare 1e9
        foreach corner $corners {
            set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min \
                -scenes $corner -group_path_count 1] 0]
            if {$path eq ""} {
                set spare -1
                break
            }
            set spare [expr {min($spare, [get_property $path slack] - [cell_delay_on_path $path $name] - $margin)}]
        }
        if {$spare >= 0 && [remove_hold_buffer $name]} {
            incr removed
        } else {
            incr kept
        }
    }
    puts "hold recovery: $removed of [llength $names] hold buffers removed, $kept kept"
    return $removed
}
