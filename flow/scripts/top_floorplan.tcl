# ============================================================================
# top_floorplan.tcl : outline, tile array, SRAMs, pins and taps of bfe_top
# ============================================================================

source flow/scripts/setup.tcl
read_physical
read_timing
read_verilog $build/1_synth.v
link_design bfe_top
read_sdc constraints/bfe_top.flow.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Blocks by master and hierarchy
# ----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles [list [$inst getName] $inst]
    }
}
set tiles [lmap pair [lsort -dictionary -index 0 $tiles] {lindex $pair 1}]
if {[llength $tiles] != $tile_columns * $tile_rows} {
    error "found [llength $tiles] $tile_master instances, expected [expr {$tile_columns * $tile_rows}]"
}

set sram_insts [dict create]
foreach {key master pattern orient} $srams {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$key: [llength $found] instances of $master match $pattern"
    }
    dict set sram_insts $key [lindex $found 0]
}

set tile_width  [microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [microns [[[lindex $tiles 0] getMaster] getHeight]]

# ----------------------------------------------------------------------------
# Outline from measured areas
# ----------------------------------------------------------------------------
# content     = cell area + SRAM area + tile count x tile area
# core area   = content / utilization
# core width  = sqrt(core area x aspect), core height = core area / width
# inset       = (core width - array width) / 2
# strip       = core height - array height
lassign [content_area] cell_area block_area
set core_area   [expr {($cell_area + $block_area) / $utilization}]
set core_width  [snap [expr {sqrt($core_area * $aspect)}] $x_grid]
set core_height [snap [expr {$core_area / $core_width}] $y_grid]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set array_width  [expr {$tile_columns * $tile_width + ($tile_columns - 1) * $tile_channel}]
set array_height [expr {$tile_rows * $tile_height + ($tile_rows - 1) * $tile_channel}]
set inset [expr {($core_width - $array_width) / 2}]
set strip [expr {$core_height - $array_height}]

puts [format "top cells        %10.1f um2" $cell_area]
puts [format "top blocks       %10.1f um2" $block_area]
puts [format "top core         %10.3f x %.3f um" $core_width $core_height]
puts [format "tile array       %10.3f x %.3f um" $array_width $array_height]
puts [format "array inset      %10.3f um" $inset]
puts [format "south strip      %10.3f um" $strip]

if {$inset < $tile_channel} {
    error "the array leaves [format %.1f $inset] um at the west and east core edges"
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------------
# Tiles are numbered in a snake from the south-west corner, so that each scan
# chain steps from one tile to its neighbour. The north row is flush with the
# north core edge.
for {set index 0} {$index < [llength $tiles]} {incr index} {
    set row    [expr {$index / $tile_columns}]
    set column [expr {$index % $tile_columns}]
    if {$row % 2} {
        set column [expr {$tile_columns - 1 - $column}]
    }
    set x [expr {$core_x0 + $inset + $column * ($tile_width + $tile_channel)}]
    set y [expr {$core_y1 - $tile_height - ($tile_rows - 1 - $row) * ($tile_height + $tile_channel)}]
    set inst [lindex $tiles $index]
    place_macro -macro_name [$inst getName] -location [list [snap $x $x_grid] [snap $y $row_height]] -orientation R0
}

# ----------------------------------------------------------------------------
# SRAMs in the south strip
# ----------------------------------------------------------------------------
# The H banks face each other in the west half with the H input between them,
# the V and singular-value stores in the east half with the report logic.
# Each pair is centred at its own fraction of the core width, nearer the
# scheduler and the array interface in the middle than the strip's ends. All
# sit on the south core edge.
proc place_sram {inst x orient} {
    global core_y0 x_grid
    place_macro -macro_name [$inst getName] -location [list [snap $x $x_grid] $core_y0] -orientation $orient
}

set bank0 [dict get $sram_insts h_bank0]
set bank1 [dict get $sram_insts h_bank1]
set vram  [dict get $sram_insts v_store]
set svram [dict get $sram_insts sv_store]
set sram_width [microns [[$bank0 getMaster] getWidth]]

lassign $sram_pair_centres h_centre report_centre
set pair_width [expr {2 * $sram_width + $sram_gap}]
set bank0_x [expr {$core_x0 + $h_centre * $core_width - $pair_width / 2}]
set bank1_x [expr {$bank0_x + $sram_width + $sram_gap}]
set v_x     [expr {$core_x0 + $report_centre * $core_width - $pair_width / 2}]
set sv_x    [expr {$v_x + $sram_width + $sram_gap}]

foreach {key x} [list h_bank0 $bank0_x h_bank1 $bank1_x v_store $v_x sv_store $sv_x] {
    set orient [lindex $srams [expr {[lsearch -exact $srams $key] + 3}]]
    place_sram [dict get $sram_insts $key] $x $orient
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The H pins lie under the H banks and the logic between them, the report
# pins under the V and singular-value stores, each with its handshake in the
# middle of its bus.
set centre [expr {$die_width / 2}]
set h_data    [bus h_data 128]
set rpt_data  [bus rpt_data 64]
set h_pins    [concat [lrange $h_data 0 63] h_valid h_ready h_last [lrange $h_data 64 end]]
set rpt_pins  [concat [lrange $rpt_data 0 31] rpt_valid rpt_ready rpt_last [lrange $rpt_data 32 end]]
set apb_pins  [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr irq pclk presetn]
set test_pins [concat scan_en test_mode [bus scan_in 5] [bus scan_out 5] rst_n]

place_edge_pins $h_pins    south $south_layer $pin_depth $bank0_x [expr {$bank1_x + $sram_width}]
place_edge_pins $apb_pins  south $south_layer $pin_depth [expr {$centre - 48.0}] [expr {$centre - 2.0}]
place_edge_pins [list clk] south $south_layer $pin_depth [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_edge_pins $test_pins south $south_layer $pin_depth [expr {$centre + 2.0}] [expr {$centre + 20.0}]
place_edge_pins $rpt_pins  south $south_layer $pin_depth $v_x [expr {$sv_x + $sram_width}]

# The pass-through pins stay within the planned strip height, beside the
# stage registers, even where the outline leaves a taller strip.
set pt_top [expr {$core_y0 + min($strip, $strip_height) - 2.0}]
place_edge_pins [bus pt_in 289]  west $side_layer $pin_depth [expr {$core_y0 + 2.0}] $pt_top
place_edge_pins [bus pt_out 289] east $side_layer $pin_depth [expr {$core_y0 + 2.0}] $pt_top

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
# Rows are cut around every block, and the halo stands in the database.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
    }
}
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

write_stage 2_floorplan
