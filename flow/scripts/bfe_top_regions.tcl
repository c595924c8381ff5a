# ============================================================================
# bfe_top_regions.tcl : pass-through stages at the strip ends
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set x0 [microns [$core xMin]]
set x1 [microns [$core xMax]]
set y0 [microns [$core yMin]]
set y1 [expr {$y0 + $strip_height}]

# The first pass-through stage sits by pt_in on the west edge and the second
# by pt_out on the east edge, so each port path is short and the stage to
# stage path crosses the strip in one cycle.
port_region pass_west [port_registers [port_names pt_in*]]  $x0 $y0 [expr {$x0 + $port_band}] $y1
port_region pass_east [port_registers [port_names pt_out*]] [expr {$x1 - $port_band}] $y0 $x1 $y1

# After global placement each port register is moved next to its own pin,
# and so are the gates between it and the pin (the inverter after QN and
# the output buffer), which global placement puts between the register's
# place and the pin. The H and report ports are left where placement puts
# their registers, since their inputs feed logic before any register.
proc move_port_registers {} {
    set names [port_names pt_*]
    move_to_pins $names
    move_gates_to_pins $names
}

proc port_gates {net depth input} {
    set found {}
    foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
        lappend found $inst
        if {$depth > 1} {
            foreach next [$inst getITerms] {
                if {($input ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                    lappend found {*}[port_gates [$next getNet] [expr {$depth - 1}] $input]
                }
            }
        }
    }
    return $found
}

proc move_gates_to_pins {names} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach name $names {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [$bterm getBBox]
        foreach inst [lsort -unique [port_gates $net 2 [expr {[$bterm getIoType] eq "INPUT"}]]] {
            set width  [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "gates moved to their pins: $moved"
}
