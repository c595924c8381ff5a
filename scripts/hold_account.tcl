# ============================================================================
# hold_account.tcl : hold buffers by repaired path and flow stage
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level      [setting HOLD_LEVEL ""]
set build      [setting HOLD_BUILD ""]
set output     [setting HOLD_OUT build/reports/hold]
set parasitics [setting HOLD_PARASITICS spef]

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}

proc finish {} {
    global level failures
    if {$failures} {
        puts "hold_account: $level FAILED, $failures failures"
        exit 1
    }
    puts "hold_account: $level passed"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Stages in flow order, with the hold margin in ps that each one repaired
# to. Placement, detailed route and the final files run no hold repair.
set stages {
    4_place    {}
    5_cts      10.0
    6_grt      10.0
    7_drt      {}
    7_eco      10.0
    7_touchup  5.0
    8_final    {}
}
set order [lmap {stage margin} $stages {set stage}]
set corners {FF SS}

# A build that stopped early can be read up to an earlier stage, whose
# database and SPEF then stand for the final ones.
set final_stage [setting HOLD_FINAL 8_final]
if {$final_stage ni $order} {
    fail "HOLD_FINAL is $final_stage, expected one of $order"
    finish
}
set order [lrange $order 0 [lsearch $order $final_stage]]
set stages [lrange $stages 0 [expr {2 * [llength $order] - 1}]]

if {$level ni {bfe_tile bfe_top}} {
    fail "HOLD_LEVEL is '$level', expected bfe_tile or bfe_top"
    finish
}
if {$parasitics ni {spef global_routing placement}} {
    fail "HOLD_PARASITICS is $parasitics, expected spef, global_routing or placement"
    finish
}
if {$build eq "" || ![file isdirectory $build]} {
    fail "HOLD_BUILD '$build' is not a folder"
    finish
}
set inputs {}
foreach {stage margin} $stages {
    lappend inputs $build/$stage.odb
    if {$margin ne ""} {
        lappend inputs $build/$stage.log
    }
}
if {$parasitics eq "spef"} {
    lappend inputs $build/$final_stage.spef
}
lappend inputs constraints/$level.flow.sdc
foreach path $inputs {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}
if {$failures} {
    finish
}

set ::env(FLOW_LEVEL) $level
set ::env(FLOW_BUILD) $build
if {$level eq "bfe_top" && ![info exists ::env(FLOW_TILE_VIEWS)]} {
    set ::env(FLOW_TILE_VIEWS) views
}
source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
source scripts/annotation.tcl
file mkdir $output
set started [clock seconds]

# ----------------------------------------------------------------------------
# Hold chains in one database
# ----------------------------------------------------------------------------
proc is_hold_name {name} {
    return [regexp {^hold[0-9]+$} $name]
}

proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Load pins past a hold buffer, followed through the hold buffers behind
# it, each with the hold buffer that drives it. Pins are odb names
# (instance/pin), ports their own names.
proc chain_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        set net NULL
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold_name [$load getName]]} {
                lappend queue $load
            } else {
                lappend sinks [list [$load getName]/[[$iterm getMTerm] getName] [$current getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks [list [$bterm getName] [$current getName]]
        }
    }
    return [lsort -unique $sinks]
}

# Hold buffers of a block: name -> master, location (dbu) and sink pins
proc hold_inventory {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        if {![is_hold_name [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sinks [lsort -unique [lmap pair [chain_sinks $inst] {lindex $pair 0}]]
        dict set found [$inst getName] [list [[$inst getMaster] getName] $x $y $sinks]
    }
    return $found
}

# Buffers and delay cells by master and location, to find hold buffers
# renamed by a stage
proc buffer_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} continue
        lassign [$inst getLocation] x y
        dict set places "$master $x $y" [$inst getName]
    }
    return $places
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
# Each earlier stage is read into a database of its own and let go again.
set inventory [dict create]
set places [dict create]
foreach stage [lrange $order 0 end-1] {
    set start [clock seconds]
    set database [odb::dbDatabase_create]
    odb::read_db $database $build/$stage.odb
    set stage_block [[$database getChip] getBlock]
    dict set inventory $stage [hold_inventory $stage_block]
    dict set places $stage [buffer_places $stage_block]
    odb::dbDatabase_destroy $database
    puts [format "%-10s %6d hold buffers, read in %d s" $stage [dict size [dict get $inventory $stage]] \
        [expr {[clock seconds] - $start}]]
}

read_db $build/$final_stage.odb
set block [ord::get_db_block]
dict set inventory $final_stage [hold_inventory $block]
dict set places $final_stage [buffer_places $block]
set final [dict get $inventory $final_stage]
puts [format "%-10s %6d hold buffers" $final_stage [dict size $final]]
if {![dict size $final]} {
    fail "no hold buffer (hold<n>) in $build/$final_stage.odb"
    finish
}
# Hold repair may also use the kit's delay cells (HB1xp67 to HB4xp67).
dict for {name record} $final {
    set master [lindex $record 0]
    if {![regexp {^(BUF|HB)} $master]} {
        fail "hold buffer $name is a $master, neither a buffer nor a delay cell"
    }
    if {![llength [lindex $record 3]]} {
        fail "hold buffer $name reaches no pin"
    }
}

# Hold buffers that each repair reports inserting
set logged [dict create]
foreach {stage margin} $stages {
    if {$margin eq ""} continue
    set channel [open $build/$stage.log]
    set text [read $channel]
    close $channel
    set lines [regexp -all -inline {RSZ-0032\] Inserted ([0-9]+) hold buffers} $text]
    if {![llength $lines] && ![regexp {RSZ-0033\] No hold violations found} $text]} {
        fail "no hold repair line (RSZ-0032 or RSZ-0033) in $build/$stage.log"
        continue
    }
    dict set logged $stage [tcl::mathop::+ 0 {*}[lmap {line inserted} $lines {set inserted}]]
}

# ----------------------------------------------------------------------------
# Inserting stage of each final hold buffer
# ----------------------------------------------------------------------------
# A name is the same buffer in the stage before when it is a hold buffer
# there too and reaches a sink in common or stands at the same place. A
# name that a removal frees could return on another buffer in a later
# session, which then counts as new in that stage.
set origin [dict create]
set method [dict create]
foreach name [dict keys $final] {
    set index [expr {[llength $order] - 1}]
    lassign [dict get $final $name] master x y sinks
    while {$index > 0} {
        set earlier [dict get $inventory [lindex $order [expr {$index - 1}]]]
        if {![dict exists $earlier $name]} break
        lassign [dict get $earlier $name] old_master old_x old_y old_sinks
        set common [llength [lmap sink $sinks {expr {$sink in $old_sinks ? $sink : [continue]}}]]
        set moved [expr {$x != $old_x || $y != $old_y}]
        set transition [lindex $order [expr {$index - 1}]]-[lindex $order $index]
        if {!$common && $moved} {
            dict incr method "$transition name reused"
            break
        }
        if {!$common} {
            dict incr method "$transition sinks changed, same place"
        }
        if {$moved} {
            dict incr method "$transition moved"
        }
        if {$old_master ne $master} {
            dict incr method "$transition resized"
        }
        lassign [list $old_master $old_x $old_y $old_sinks] master x y sinks
        incr index -1
    }
    set stage [lindex $order $index]
    if {[dict get $stages $stage] eq ""} {
        fail "hold buffer $name first appears in $stage, which runs no hold repair"
    }
    dict set origin $name $stage
}

# Hold buffers that leave between two stages, and those of them that stay
# as a buffer of another name with the same master and place
set removals {}
foreach earlier [lrange $order 0 end-1] later [lrange $order 1 end] {
    set removed 0
    set renamed 0
    dict for {name record} [dict get $inventory $earlier] {
        if {[dict exists [dict get $inventory $later] $name]} continue
        incr removed
        lassign $record master x y
        if {[dict exists [dict get $places $later] "$master $x $y"]} {
            incr renamed
        }
    }
    lappend removals $earlier $later $removed $renamed
}

# ----------------------------------------------------------------------------
# Timing of the final database
# ----------------------------------------------------------------------------
# As the final, ECO and touch-up stages time it: the flow SDC is read ahead
# of the parasitics, so that the port references are chosen as theirs were.
read_corners $corners
if {$level eq "bfe_top"} {
    read_macro_corners $corners
}
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "spef"} {
    foreach corner $corners {
        read_spef -corner $corner $build/$final_stage.spef
    }
    check_annotation $build/$final_stage.spef
} else {
    set_parasitics
    estimate_parasitics -$parasitics
}

proc sta_name {odb_name} {
    return [string map {\\\[ \[ \\\] \]} $odb_name]
}

proc odb_name {sta_name} {
    return [string map {\[ \\\[ \] \\\]} $sta_name]
}

# First level of the hierarchy, or the level's own cells. The tile keeps
# its hierarchy in slashes, the top's netlist flattens it with dots.
proc unit_of {name} {
    if {[regexp {^([A-Za-z][A-Za-z0-9_]*)[./]} [sta_name $name] -> unit]} {
        return $unit
    }
    return "(own)"
}

proc bus_of {name} {
    regsub {\[[0-9]+\]$} $name {} bus
    return $bus
}

set register_pins [dict create]
foreach pin [all_registers -data_pins] {
    dict set register_pins [get_full_name $pin] 1
}

# Kind of a sink pin: port, tile, sram, clock_gate, register or gate
proc sink_kind {sink} {
    global block register_pins tile_master
    if {![regexp {^(.*)/([^/]+)$} $sink -> inst_name pin_name] || [$block findInst $inst_name] eq "NULL"} {
        if {[$block findBTerm $sink] ne "NULL"} {
            return port
        }
        return ""
    }
    set master [[$block findInst $inst_name] getMaster]
    if {[$master isBlock]} {
        return [expr {[$master getName] eq "bfe_tile" ? "tile" : "sram"}]
    }
    if {[string match ICG* [$master getName]]} {
        return clock_gate
    }
    if {[dict exists $register_pins [sta_name $sink]]} {
        return register
    }
    return gate
}

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------
proc path_text {args} {
    sta::redirect_string_begin
    report_checks -path_delay min -format full_clock_expanded -digits 2 {*}$args
    set text [sta::redirect_string_end]
    if {[string match "*No paths found*" $text]} {
        return ""
    }
    return $text
}

proc row_pin {description} {
    return [lindex [split $description " "] 0]
}

proc row_cell {description} {
    if {[regexp {\(([^()]+)\)$} $description -> cell]} {
        return $cell
    }
    return ""
}

proc row_instance {description} {
    set pin [row_pin $description]
    if {[regexp {^(.*)/[^/]+$} $pin -> inst]} {
        return $inst
    }
    return ""
}

# Figures of one hold path from OpenSTA's full_clock_expanded report. Any
# line that is not one of the report's known forms stops the account.
proc parse_path {text} {
    set rows {}
    set markers 0
    set header ""
    set start ""
    set start_note ""
    set end ""
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)(.*)$} $line -> start start_note]} {
            set header start
            continue
        }
        if {[regexp {^Endpoint: (\S+)} $line -> end]} {
            set header end
            continue
        }
        if {[regexp {^\s+\((.*)\)$} $line -> note]} {
            if {$header eq "start"} {
                set start_note $note
            }
            continue
        }
        set header ""
        if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^(Path Group|Path Type|Corner):} $line]
            || [regexp {^\s+Delay\s+Time\s+Description$} $line]} continue
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v] )?(.*\S)\s*$} $line -> delay time description]} {
            lappend rows [list $markers $delay $time $description]
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+data (arrival|required) time$} $line -> time]} {
            lappend times $time
            incr markers
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} continue
        error "unparsed report line '$line'"
    }
    set launch [lmap row $rows {expr {[lindex $row 0] == 0 ? [lrange $row 1 end] : [continue]}}]
    set capture [lmap row $rows {expr {[lindex $row 0] == 1 ? [lrange $row 1 end] : [continue]}}]
    if {$start eq "" || $end eq "" || $slack eq "" || ![llength $launch] || ![llength $capture] || $markers < 2} {
        error "incomplete path report (start '$start', end '$end', [llength $launch] and [llength $capture] rows)"
    }
    set arrival [lindex $times 0]
    set required [lindex $times 1]

    # Launch: clock path, then the data from the start
    if {![regexp {^clock \S+ \((rise|fall) edge\)$} [lindex $launch 0 2]]} {
        error "launch does not begin at a clock edge: [lindex $launch 0 2]"
    }
    set launch_edge [lindex $launch 0 1]
    set data_start ""
    for {set i 1} {$i < [llength $launch]} {incr i} {
        set description [lindex $launch $i 2]
        set pin [row_pin $description]
        if {$description eq "input external delay" || $pin eq $start} {
            set clock_end [expr {$i - 1}]
            set data_start $i
            break
        }
        if {[string first "$start/" $pin] == 0} {
            set clock_end $i
            set data_start [expr {$i + 1}]
            break
        }
    }
    if {$data_start eq "" || $data_start >= [llength $launch]} {
        error "no launch point of $start in the report"
    }
    set output_end $data_start
    if {[lindex $launch $data_start 2] eq "input external delay"} {
        incr output_end
    }
    set launch_clock [expr {[lindex $launch $clock_end 1] - $launch_edge}]
    set clock_to_output [expr {[lindex $launch $output_end 1] - [lindex $launch $clock_end 1]}]
    set hold_delay 0.0
    set hold_names {}
    foreach row [lrange $launch [expr {$output_end + 1}] end] {
        if {[is_hold_name [row_instance [lindex $row 2]]]} {
            set hold_delay [expr {$hold_delay + [lindex $row 0]}]
            lappend hold_names [row_instance [lindex $row 2]]
        }
    }
    set end_pin [row_pin [lindex $launch end 2]]
    if {abs([lindex $launch end 1] - $arrival) > 0.02} {
        error "arrival rows end at [lindex $launch end 1], not at $arrival"
    }
    set data_delay [expr {$arrival - [lindex $launch $output_end 1] - $hold_delay}]

    # Capture: clock path, then uncertainty, pessimism and the check
    if {![regexp {^clock \S+ \((rise|fall) edge\)$} [lindex $capture 0 2]]} {
        error "capture does not begin at a clock edge: [lindex $capture 0 2]"
    }
    set capture_edge [lindex $capture 0 1]
    set terms [dict create uncertainty 0.0 pessimism 0.0 library 0.0 external 0.0]
    set capture_end ""
    for {set i 1} {$i < [llength $capture]} {incr i} {
        lassign [lindex $capture $i] delay time description
        switch -- $description {
            "clock uncertainty"             { dict set terms uncertainty $delay }
            "clock reconvergence pessimism" { dict set terms pessimism $delay }
            "library hold time"             { dict set terms library $delay }
            "output external delay"         { dict set terms external $delay }
            default {
                if {$capture_end ne ""} {
                    error "unexpected capture line '$description'"
                }
                continue
            }
        }
        if {$capture_end eq ""} {
            set capture_end [expr {$i - 1}]
        }
    }
    if {$capture_end eq ""} {
        error "no clock uncertainty line in the capture"
    }
    set capture_clock [expr {[lindex $capture $capture_end 1] - $capture_edge}]
    set sum [expr {[lindex $capture $capture_end 1] + [dict get $terms uncertainty] + [dict get $terms pessimism]
                   + [dict get $terms library] + [dict get $terms external]}]
    if {abs($sum - $required) > 0.05} {
        error "capture terms add up to $sum, not to the required $required"
    }

    # Common point of the two clock paths
    set launch_pins {}
    set capture_pins {}
    foreach row [lrange $launch 1 $clock_end] {
        if {[string match "clock *" [lindex $row 2]]} continue
        lappend launch_pins [list [row_pin [lindex $row 2]] [row_cell [lindex $row 2]] [lindex $row 1]]
    }
    foreach row [lrange $capture 1 $capture_end] {
        if {[string match "clock *" [lindex $row 2]]} continue
        lappend capture_pins [list [row_pin [lindex $row 2]] [row_cell [lindex $row 2]] [lindex $row 1]]
    }
    set shared 0
    while {$shared < [llength $launch_pins] && $shared < [llength $capture_pins]
           && [lindex $launch_pins $shared 0] eq [lindex $capture_pins $shared 0]} {
        incr shared
    }
    if {$shared} {
        set common [lindex $launch_pins [expr {$shared - 1}] 0]
        set common_early [expr {[lindex $launch_pins [expr {$shared - 1}] 2] - $launch_edge}]
        set common_late [expr {[lindex $capture_pins [expr {$shared - 1}] 2] - $capture_edge}]
    } else {
        set common "(none)"
        set common_early 0.0
        set common_late 0.0
    }

    # Where the two clock pins part: leaf, clock gate or branch
    set gates_launch [llength [lmap pin [lrange $launch_pins $shared end] {expr {[string match ICG* [lindex $pin 1]] ? 1 : [continue]}}]]
    set gates_capture [llength [lmap pin [lrange $capture_pins $shared end] {expr {[string match ICG* [lindex $pin 1]] ? 1 : [continue]}}]]
    set gates_common [llength [lmap pin [lrange $launch_pins 0 [expr {$shared - 1}]] {expr {[string match ICG* [lindex $pin 1]] ? 1 : [continue]}}]]
    if {[lindex $launch_pins end 0] eq [lindex $capture_pins end 0]} {
        set parting "same register"
    } elseif {$shared == [llength $launch_pins] - 1 && $shared == [llength $capture_pins] - 1} {
        set parting "same leaf"
    } elseif {$gates_launch && $gates_capture} {
        set parting "different clock gates"
    } elseif {$gates_launch || $gates_capture} {
        set parting "gated and free branches"
    } elseif {$gates_common} {
        set parting "same clock gate, different leaves"
    } else {
        set parting "different leaves"
    }

    set port [string match "*input port*" $start_note]
    return [dict create start $start port $port end $end end_pin $end_pin slack $slack \
        arrival $arrival required $required launch_edge $launch_edge capture_edge $capture_edge \
        launch_clock $launch_clock capture_clock $capture_clock \
        launch_pin [lindex $launch_pins end 0] capture_pin [lindex $capture_pins end 0] \
        common $common common_early $common_early common_late $common_late parting $parting \
        uncertainty [dict get $terms uncertainty] pessimism [dict get $terms pessimism] \
        library [dict get $terms library] external [dict get $terms external] \
        clock_to_output $clock_to_output data_delay $data_delay hold_delay $hold_delay hold_names $hold_names]
}

# ----------------------------------------------------------------------------
# Sinks and their paths
# ----------------------------------------------------------------------------
# Every pin that a chain of hold buffers ends on is timed at each corner. An
# endpoint is reported to itself; a gate input through the hold buffer that
# drives it, so that the path runs through the chain.
set timing_start [clock seconds]
set sinks [dict create]
set buffer_sinks [dict create]
foreach name [dict keys $final] {
    set pairs [chain_sinks [$block findInst $name]]
    dict set buffer_sinks $name [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
    foreach pair $pairs {
        lassign $pair sink driver
        dict set sinks $sink $driver
    }
}

set figures [dict create]
set texts [dict create]
foreach sink [dict keys $sinks] {
    set kind [sink_kind $sink]
    if {$kind eq ""} {
        fail "sink $sink is neither a pin nor a port"
        continue
    }
    set driver [dict get $sinks $sink]
    set driver_pin [sta::find_pin $driver/Y]
    if {$kind eq "port"} {
        set object [get_ports -quiet [sta_name $sink]]
    } else {
        set object [sta::find_pin [sta_name $sink]]
    }
    if {$object eq "" || $object eq "NULL" || $driver_pin eq "NULL"} {
        fail "sink $sink or its driver $driver/Y is not in the timing graph"
        continue
    }
    foreach corner $corners {
        set text ""
        if {$kind ne "gate"} {
            set text [path_text -to $object -scenes $corner]
        }
        if {$text eq ""} {
            set text [path_text -through $driver_pin -through $object -scenes $corner]
        }
        if {$text eq ""} {
            fail "no hold path through $driver to $sink at $corner"
            continue
        }
        if {[catch {parse_path $text} parsed]} {
            fail "path to $sink at $corner: $parsed"
            continue
        }
        dict set parsed kind $kind
        dict set figures $sink $corner $parsed
        dict set texts $sink $corner $text
    }
}
puts [format "%d sinks timed at %s in %d s" [dict size $sinks] [join $corners " and "] [expr {[clock seconds] - $timing_start}]]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A path's class is the kind of its endpoint with the groups at its two
# ends: a port bus, the tile or SRAM macros, or the unit of a register.
proc instance_group {name} {
    global block
    set inst [$block findInst [odb_name $name]]
    if {$inst eq "NULL" && [regexp {^(.*)/[^/]+$} $name -> parent]} {
        set inst [$block findInst [odb_name $parent]]
    }
    if {$inst eq "NULL"} {
        return ""
    }
    set master [$inst getMaster]
    if {[$master getName] eq "bfe_tile"} {
        return tile
    }
    if {[$master isBlock]} {
        return "SRAM [unit_of [$inst getName]]"
    }
    return [unit_of [$inst getName]]
}

proc path_class {path} {
    set end_pin [dict get $path end_pin]
    set end_kind [sink_kind [odb_name $end_pin]]
    switch -- $end_kind {
        port       { set label "output port"; set end_group [bus_of $end_pin] }
        tile       { set label "tile input"; set end_group [instance_group $end_pin] }
        sram       { set label "SRAM input"; set end_group [instance_group $end_pin] }
        clock_gate { set label "clock gate"; set end_group [instance_group $end_pin] }
        register   { set label [lindex [split $end_pin /] end]; set end_group [instance_group $end_pin] }
        default    { return "" }
    }
    if {[dict get $path port]} {
        set start_group [bus_of [dict get $path start]]
        set source port
    } else {
        set start_group [instance_group [dict get $path start]]
        set source [expr {$start_group eq "tile" || [string match "SRAM *" $start_group] ? [lindex $start_group 0] : "register"}]
    }
    if {$start_group eq "" || $end_group eq ""} {
        return ""
    }
    return [list "$label from $source" "$label $start_group -> $end_group"]
}

# Each sink takes the class of its path at the corner with the least slack
set sink_class [dict create]
set family_of [dict create]
set sink_corner [dict create]
foreach sink [dict keys $figures] {
    if {[dict size [dict get $figures $sink]] != [llength $corners]} continue
    set binding [lindex [lsort -real -index 1 [lmap corner $corners {
        list $corner [dict get $figures $sink $corner slack]
    }]] 0 0]
    lassign [path_class [dict get $figures $sink $binding]] family class
    if {$class eq ""} {
        fail "cannot classify the path to $sink ([dict get $figures $sink $binding end_pin] from [dict get $figures $sink $binding start])"
        continue
    }
    dict set sink_class $sink $class
    dict set sink_corner $sink $binding
    dict set family_of $class $family
}

# Each buffer takes the class of its sink with the least slack
set buffer_class [dict create]
set buffer_sink [dict create]
foreach name [dict keys $final] {
    set best ""
    foreach sink [dict get $buffer_sinks $name] {
        if {![dict exists $sink_class $sink]} continue
        set slack [dict get $figures $sink [dict get $sink_corner $sink] slack]
        if {$best eq "" || $slack < $best_slack} {
            set best $sink
            set best_slack $slack
        }
    }
    if {$best eq ""} {
        fail "hold buffer $name: no classified path through it"
        continue
    }
    dict set buffer_class $name [dict get $sink_class $best]
    dict set buffer_sink $name $best
}
if {![dict size $buffer_class]} {
    fail "no hold buffer could be classified"
    finish
}

# ----------------------------------------------------------------------------
# Account
# ----------------------------------------------------------------------------
# Classes are grouped into families by endpoint kind and source (a port, a
# register or a macro). Every table lists each family, then its classes.
set repair_stages [lmap {stage margin} $stages {expr {$margin ne "" ? $stage : [continue]}}]

proc add_to {name group key amount} {
    upvar $name table
    set old [expr {[dict exists $table $group $key] ? [dict get $table $group $key] : 0}]
    dict set table $group $key [expr {$old + $amount}]
}

set count [dict create]
set areas [dict create]
set first_sinks [dict create]
set buffer_area [dict create]
dict for {name class} $buffer_class {
    set master [[ord::get_db] findMaster [lindex [dict get $final $name] 0]]
    set area [area_of $master]
    set stage [dict get $origin $name]
    set kind [sink_kind [dict get $buffer_sink $name]]
    foreach group [list "family [dict get $family_of $class]" "class $class"] {
        add_to count $group $stage 1
        add_to count $group total 1
        add_to areas $group $stage $area
        add_to areas $group total $area
        add_to first_sinks $group $kind 1
    }
    dict set buffer_area $name $area
}

proc by_count {groups} {
    global count
    return [lmap pair [lsort -integer -decreasing -index 1 [lmap group $groups {
        list $group [dict get $count $group total]
    }]] {lindex $pair 0}]
}
set group_order {}
foreach family [by_count [lmap group [dict keys $count] {expr {[string match "family *" $group] ? $group : [continue]}}]] {
    lappend group_order $family
    set members [lmap group [dict keys $count] {
        expr {[string match "class *" $group] && "family [dict get $family_of [string range $group 6 end]]" eq $family ? $group : [continue]}
    }]
    lappend group_order {*}[by_count $members]
}

proc group_sinks {group} {
    global sink_class family_of
    set found {}
    dict for {sink class} $sink_class {
        if {$group eq "class $class" || $group eq "family [dict get $family_of $class]"} {
            lappend found $sink
        }
    }
    return $found
}

proc group_label {group} {
    if {[string match "family *" $group]} {
        return [string range $group 7 end]
    }
    return "  [string range $group 6 end]"
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [area_of $master]}]
}

set account [open $output/$level.account.txt w]
proc out {text} {
    global account
    puts $account $text
    puts $text
}

out "Hold buffers of $level in $build, final database $final_stage.odb"
out [format "parasitics %s, corners %s, constraints constraints/%s.flow.sdc" $parasitics [join $corners " "] $level]
out ""

# Inventory by stage
out "Hold buffers (hold<n>) found in each stage database"
out [format "  %-10s %8s %9s %9s %9s" stage present logged removed renamed]
foreach stage $order {
    set removed ""
    set renamed ""
    foreach {earlier later gone same} $removals {
        if {$later eq $stage} {
            set removed $gone
            set renamed $same
        }
    }
    out [format "  %-10s %8d %9s %9s %9s" $stage [dict size [dict get $inventory $stage]] \
        [expr {[dict exists $logged $stage] ? [dict get $logged $stage] : ""}] $removed $renamed]
}
out "  logged: RSZ-0032 lines of the stage log; removed: hold names of the stage before that are gone;"
out "  renamed: of those, the places where a buffer of the same master stands under another name"
out ""
out "Final hold buffers followed back by name (stage before - stage: what changed)"
dict for {key value} $method {
    out [format "  %-44s %6d" $key $value]
}
out ""

# Count and area by class and stage
out [format "Hold buffers by family, class and inserting stage; level cell area %.1f um2 without fill" $cell_area]
set line [format "  %-3s %-46s" "" "family / class"]
foreach stage $repair_stages {
    append line [format " %9s" $stage]
}
out "$line [format {%9s %10s %7s} total area_um2 share]"
set index 0
set number_of [dict create]
foreach group $group_order {
    set label ""
    if {[string match "class *" $group]} {
        set label [incr index]
        dict set number_of $group $label
    }
    set line [format "  %-3s %-46s" $label [group_label $group]]
    foreach stage $repair_stages {
        append line [format " %9d" [expr {[dict exists $count $group $stage] ? [dict get $count $group $stage] : 0}]]
    }
    set area [dict get $areas $group total]
    out "$line [format {%9d %10.2f %6.2f%%} [dict get $count $group total] $area [expr {100.0 * $area / $cell_area}]]"
}
set line [format "  %-3s %-46s" "" total]
set total_area 0.0
set stage_areas {}
foreach stage $repair_stages {
    set number 0
    set area 0.0
    dict for {name class} $buffer_class {
        if {[dict get $origin $name] eq $stage} {
            incr number
            set area [expr {$area + [dict get $buffer_area $name]}]
        }
    }
    append line [format " %9d" $number]
    lappend stage_areas $area
    set total_area [expr {$total_area + $area}]
}
out "$line [format {%9d %10.2f %6.2f%%} [dict size $buffer_class] $total_area [expr {100.0 * $total_area / $cell_area}]]"
set line [format "  %-3s %-46s" "" "area um2"]
foreach area $stage_areas {
    append line [format " %9.2f" $area]
}
out $line
out ""

# First sink and clock parting
out "First pin past each chain (buffers), and where the launch and capture clock paths part (endpoints at the binding corner;"
out "per parting: endpoints, hold buffers on their paths, and the mean skew and need at each corner in ps)"
foreach group $group_order {
    set kinds [join [lmap {kind number} [dict get $first_sinks $group] {format "%s %d" $kind $number}] ", "]
    set partings [dict create]
    set points [dict create]
    set sinks_in [group_sinks $group]
    foreach sink $sinks_in {
        set parting [dict get $figures $sink [dict get $sink_corner $sink] parting]
        add_to partings $parting endpoints 1
        add_to partings $parting buffers [llength [dict get $figures $sink FF hold_names]]
        foreach corner $corners {
            set path [dict get $figures $sink $corner]
            set skew [expr {[dict get $path capture_edge] + [dict get $path capture_clock]
                            - [dict get $path launch_edge] - [dict get $path launch_clock]}]
            set need [expr {[dict get $path required] - [dict get $path arrival] + [dict get $path hold_delay]}]
            add_to partings $parting "skew $corner" $skew
            add_to partings $parting "need $corner" $need
        }
        dict incr points [dict get $figures $sink [dict get $sink_corner $sink] common]
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap parting [dict keys $partings] {
        list $parting [dict get $partings $parting endpoints]
    }]]
    set parting_lines [lmap pair $ranked {
        lassign $pair parting endpoints
        set means [join [lmap corner $corners {
            format "%s skew %.1f need %.1f" $corner [expr {[dict get $partings $parting "skew $corner"] / $endpoints}] \
                [expr {[dict get $partings $parting "need $corner"] / $endpoints}]
        }] ", "]
        format "%s %d, %d buffers; %s" $parting $endpoints [dict get $partings $parting buffers] $means
    }]
    set top_points [lrange [lsort -integer -decreasing -index 1 [lmap {point number} $points {list $point $number}]] 0 2]
    out [format "  %-3s %s" [expr {[dict exists $number_of $group] ? [dict get $number_of $group] : ""}] [group_label $group]]
    out [format "        first pins: %s; %d endpoints" $kinds [llength $sinks_in]]
    foreach line $parting_lines {
        out "        $line"
    }
    out [format "        common points: %s" [join [lmap pair $top_points {format "%s %d" {*}$pair}] ", "]]
}
out ""

# ----------------------------------------------------------------------------
# Figures per class
# ----------------------------------------------------------------------------
# The worst endpoint of a group is the one whose path needs the most hold
# buffers for its need and margin at the final timing, ties to the larger
# need at FF; the median is the middle one in that order. Need is what the
# path lacks without its hold buffers: required time less the arrival
# without them.
proc path_margin {path} {
    global origin stages
    set margin 0.0
    foreach name [dict get $path hold_names] {
        if {[dict exists $origin $name]} {
            set margin [expr {max($margin, [dict get $stages [dict get $origin $name]])}]
        }
    }
    return $margin
}

proc need_of {path} {
    return [expr {[dict get $path required] - ([dict get $path arrival] - [dict get $path hold_delay])}]
}

# The hold buffers of a path split by what they cover at the final timing:
# the need, then the flow's margin, and the rest beyond both. Each corner
# counts its buffers at the mean delay of the path's own, and the corner
# that asks for more buffers sets the split. An estimate, since removing a
# buffer changes its neighbours' loads.
proc split_of {sink} {
    global figures corners
    set count [llength [dict get $figures $sink FF hold_names]]
    set for_need 0
    set for_margin 0
    foreach corner $corners {
        set path [dict get $figures $sink $corner]
        set buffers [llength [dict get $path hold_names]]
        if {!$buffers} continue
        set each [expr {[dict get $path hold_delay] / $buffers}]
        set need [need_of $path]
        set for_need [expr {max($for_need, int(ceil($need / $each)))}]
        set for_margin [expr {max($for_margin, int(ceil(($need + [path_margin $path]) / $each)))}]
    }
    set for_need [expr {min($count, $for_need)}]
    set for_margin [expr {min($count, $for_margin)}]
    return [list $for_need [expr {$for_margin - $for_need}] [expr {$count - $for_margin}]]
}

proc figure_line {label corner path} {
    set launch_noncommon [expr {[dict get $path launch_clock] - [dict get $path common_early]}]
    set capture_noncommon [expr {[dict get $path capture_clock] - [dict get $path common_late]}]
    set derate [expr {$capture_noncommon * 0.05 / 1.05 + $launch_noncommon * 0.05 / 0.95}]
    set skew [expr {[dict get $path capture_edge] + [dict get $path capture_clock]
                    - [dict get $path launch_edge] - [dict get $path launch_clock]}]
    set margin [path_margin $path]
    return [format "  %-7s %-3s %7.1f %7.1f %6.1f %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %5.1f %5.1f %6.1f %6.1f %6.1f %3d %6.1f %6.1f %6.1f" \
        $label $corner \
        [dict get $path launch_clock] [dict get $path capture_clock] $skew \
        [dict get $path common_early] [dict get $path common_late] \
        $launch_noncommon $capture_noncommon $derate [expr {-[dict get $path pessimism]}] \
        [dict get $path library] [dict get $path uncertainty] $margin \
        [expr {[dict get $path library] + [dict get $path uncertainty] + $margin}] \
        [dict get $path clock_to_output] [dict get $path data_delay] [llength [dict get $path hold_names]] \
        [dict get $path hold_delay] [need_of $path] [dict get $path slack]]
}

set paths_file [open $output/$level.paths.rpt w]
out "Figures per family and class in ps, for the worst and the median endpoint (the paths file holds each worst path)"
out "  launch, capture: clock arrival at the two clock pins (early, late); skew: capture less launch"
out "  early, late: arrival at the common point; nc_l, nc_c: non-common launch and capture parts, derated"
out "  ocv: the 5% share in nc_l and nc_c; crpr: credit; lib, unc, mrg: library hold, uncertainty, flow margin"
out "  req: lib + unc + mrg; c2q: clock-to-output (port: input delay and driver); data: data delay besides"
out "  the hold buffers; n, bufs: hold buffers on the path and their delay; need: delay lacking without them"
out [format "  %-7s %-3s %7s %7s %6s %7s %7s %7s %7s %6s %6s %6s %5s %5s %6s %6s %6s %3s %6s %6s %6s" \
    pick cnr launch capture skew early late nc_l nc_c ocv crpr lib unc mrg req c2q data n bufs need slack]
foreach group $group_order {
    set ranked {}
    foreach sink [group_sinks $group] {
        lassign [split_of $sink] for_need for_margin
        lappend ranked [list $sink [expr {$for_need + $for_margin}] [need_of [dict get $figures $sink FF]]]
    }
    set ranked [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 2 $ranked]]
    set worst [lindex $ranked 0 0]
    set median [lindex $ranked [expr {[llength $ranked] / 2}] 0]
    set title [format "%s %s (%d endpoints)" [expr {[dict exists $number_of $group] ? [dict get $number_of $group] : "family"}] \
        [string trim [group_label $group]] [llength $ranked]]
    # Each buffer takes its share of the split of its own path, so that a
    # chain shared by several endpoints counts once.
    set buffers 0
    set split {0.0 0.0 0.0}
    dict for {name class} $buffer_class {
        if {$group ne "class $class" && $group ne "family [dict get $family_of $class]"} continue
        set parts [split_of [dict get $buffer_sink $name]]
        set on_path [tcl::mathop::+ {*}$parts]
        set split [lmap total $split part $parts {expr {$total + double($part) / $on_path}}]
        incr buffers
    }
    out "  $title"
    out [format "      %d hold buffers, by what they cover at the final timing (estimate): need %.0f, margin %.0f, beyond %.0f" \
        $buffers {*}$split]
    foreach {label sink} [list worst $worst median $median] {
        out [format "      %s %s from %s, %s" $label [dict get $figures $sink FF end_pin] [dict get $figures $sink FF start] \
            [dict get $figures $sink FF parting]]
        foreach corner $corners {
            out [figure_line $label $corner [dict get $figures $sink $corner]]
        }
    }
    foreach corner $corners {
        puts $paths_file [string repeat = 78]
        puts $paths_file "$title: worst endpoint at $corner"
        puts $paths_file [string repeat = 78]
        puts $paths_file [dict get $texts $worst $corner]
    }
}
close $paths_file
out ""

# ----------------------------------------------------------------------------
# Port references
# ----------------------------------------------------------------------------
proc pin_arrival {pin corner side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> scene] || $scene ne $corner} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# The SDC was read before the parasitics, as the flow reads it. The choice
# that at_mean_arrival makes on the extracted clock tree is shown beside it.
out "Port budget references (at_mean_arrival), arrivals in ps"
set chosen [array get ::clock_arrival::chosen]
foreach {key pin} $chosen {
    lassign [split $key ,] clock label
    set extracted [get_full_name [lindex [at_mean_arrival $clock] end]]
    out [format "  %-5s %s, with the parasitics read %s" $clock $label $extracted]
    foreach corner $corners {
        set other [sta::find_pin $extracted]
        out [format "        %s: mean of the registers %.1f; reference early %.1f, late %.1f; on parasitics early %.1f, late %.1f" \
            $corner [mean_clock_arrival $clock $corner] [pin_arrival $pin $corner min] [pin_arrival $pin $corner max] \
            [pin_arrival $other $corner min] [pin_arrival $other $corner max]]
    }
}
out ""

# Every hold buffer
set listing [open $output/$level.buffers.txt w]
puts $listing [format "%-12s %-20s %7s %-10s %-12s %s" buffer master area stage first_pin "class | sink"]
foreach name [lsort -dictionary [dict keys $buffer_class]] {
    set sink [dict get $buffer_sink $name]
    puts $listing [format "%-12s %-20s %7.4f %-10s %-12s %s | %s" $name [lindex [dict get $final $name] 0] \
        [dict get $buffer_area $name] [dict get $origin $name] [sink_kind $sink] [dict get $buffer_class $name] [sta_name $sink]]
}
close $listing

out [format "Written %s/%s.account.txt, .paths.rpt and .buffers.txt in %d s" $output $level [expr {[clock seconds] - $started}]]
close $account
finish
