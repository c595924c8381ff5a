# ============================================================================
# setup.tcl : libraries and settings shared by the flow stages
# ============================================================================

set level    $::env(FLOW_LEVEL)
set build    build/$level
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}
set platform $::env(FLOW_HOME)/platforms/asap7
# The tile's hand-off views, as the top reads them. FLOW_TILE_VIEWS names
# another folder of views while a level is worked on.
if {[info exists ::env(FLOW_TILE_VIEWS)]} {
    set tile_views $::env(FLOW_TILE_VIEWS)
} else {
    set tile_views build/bfe_tile/views
}
source flow/$level/settings.tcl
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
proc read_physical {} {
    global platform level build tile_views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$level eq "bfe_top"} {
        read_lef $platform/lef/fakeram_256x128.lef
        read_lef $platform/lef/fakeram7_128x64.lef
        read_lef $tile_views/bfe_tile.lef
    }
}

# ----------------------------------------------------------------------------
# Timing views, slow corner unless named
# ----------------------------------------------------------------------------
proc read_timing {{corner SS}} {
    global platform level tile_views
    set lib $platform/lib/NLDM
    foreach vt {LVT SLVT RVT} {
        read_liberty $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    if {$level eq "bfe_top"} {
        read_liberty $lib/fakeram_256x128.lib
        read_liberty $lib/fakeram7_128x64.lib
        read_liberty $tile_views/bfe_tile_[string tolower $corner].lib
    }
}

# Cells kept out of repair. The x1p and xp sizes crowd the pins, SDFL and ICG
# are placed only on purpose, and DFFHQx4 has no scan twin. RVT is left for
# leakage recovery after the tree. Needs a linked design.
proc set_repair_cells {} {
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDFL* */ICG* */DFFHQx4_* */*_ASAP7_75t_R}]
}

# Hold repair in LVT. SLVT is kept for setup, and the kit's delay cells
# HB1xp67 to HB4xp67 are released for this step alone: one HB4xp67 gives
# the delay of about three BUFx2 in 1.4 times the area of one. Their pins
# sit at the cell's edges like a BUFx2's, unlike the other xp cells.
proc repair_hold {margin args} {
    set slvt [get_lib_cells */*_ASAP7_75t_SL]
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
    set_dont_use $slvt
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $delay_cells
    unset_dont_use $slvt
}

proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Area of the placeable content: standard cells, and blocks apart.
proc content_area {} {
    set cells 0.0
    set blocks 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set blocks [expr {$blocks + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $blocks]
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spread pins evenly between two points of one die edge (microns along the
# edge), each on the nearest routing track of its layer.
proc place_edge_pins {names side layer depth from to} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set die [$block getDieArea]
    if {$side in {south north}} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set width [microns [$tech_layer getWidth]]
    set spacing [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $spacing}]
        set along [microns [expr {$origin + round(([dbu $along] - $origin) / double($step)) * $step}]]
        switch $side {
            south { set location [list $along [expr {$depth / 2}]] }
            north { set location [list $along [expr {[microns [$die yMax]] - $depth / 2}]] }
            west  { set location [list [expr {$depth / 2}] $along] }
            east  { set location [list [expr {[microns [$die xMax]] - $depth / 2}] $along] }
        }
        set size [expr {$side in {south north} ? [list $width $depth] : [list $depth $width]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
    puts "wrote $build/$name.odb"
}
