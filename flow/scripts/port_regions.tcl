# ============================================================================
# port_regions.tcl : keep port registers beside their pins
# ============================================================================

# Registers that an input port reaches, or that drive an output port, through
# at most two gates. A port that reaches more than two registers is not
# registered at its pin and is left out.
proc is_register {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc registers_after {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_after [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc registers_before {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    lappend found {*}[registers_before [$in getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

proc port_registers {names} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach name $names {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set registers [lsort -unique [registers_after $net 2]]
        } else {
            set registers [lsort -unique [registers_before $net 2]]
        }
        if {[llength $registers] > 0 && [llength $registers] <= 2} {
            foreach inst $registers {
                dict set found [$inst getName] $inst
            }
        }
    }
    return [dict values $found]
}

# An inclusive region over a box in microns, holding the given instances.
proc port_region {name insts x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %-16s %4d cells in %.1f x %.1f um" $name [llength $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Move each port's registers onto the nearest point of the core to its pin.
# The legalizer then spreads them along the edge.
proc move_to_pins {names} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach name $names {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [$bterm getBBox]
        if {[$bterm getIoType] eq "INPUT"} {
            set registers [lsort -unique [registers_after $net 2]]
        } else {
            set registers [lsort -unique [registers_before $net 2]]
        }
        if {![llength $registers] || [llength $registers] > 2} continue
        foreach inst $registers {
            set width  [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
            $inst setLocation $x $y
        }
    }
}
