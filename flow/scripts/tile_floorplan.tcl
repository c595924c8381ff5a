# ============================================================================
# tile_floorplan.tcl : outline, rows, pins and taps of bfe_tile
# ============================================================================

source flow/scripts/setup.tcl
read_physical
read_timing
read_verilog $build/1_synth.v
link_design bfe_tile
read_sdc constraints/bfe_tile.flow.sdc

# ----------------------------------------------------------------------------
# Outline from the synthesized cell area
# ----------------------------------------------------------------------------
# core area   = cell area / utilization
# core width  = sqrt(core area * aspect), on the common site and track step
# core height = core area / core width, on whole rows
lassign [content_area] cell_area block_area
set core_area   [expr {($cell_area + $block_area) / $utilization}]
set core_width  [snap [expr {sqrt($core_area * $aspect)}] $x_grid]
set core_height [snap [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "tile cell area   %10.1f um2" $cell_area]
puts [format "tile core        %10.3f x %.3f um" $core_width $core_height]
puts [format "tile die         %10.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins on the south edge
# ----------------------------------------------------------------------------
# West to east as the top's data flows: the load bus arrives from the H banks
# in the west half of the strip and the drain leaves for the quantizer in the
# east half. The chain ends sit beside the clock pin, so that the link from
# one tile to the next is about one tile wide in either direction of the
# top's snake. The link leaves a lockup latch and has half a cycle at speed.
set centre [expr {$die_width / 2}]
set west_pins [concat ld_valid [bus ld_data 128] rst_n [bus cfg_sweeps 3] [bus cfg_threshold 16]]
set east_pins [concat dr_grant dr_req dr_valid dr_last [bus dr_data 32] busy scan_en test_mode]

place_edge_pins $west_pins $pin_side $pin_layer $pin_depth [expr {$core_margin + 1.0}] [expr {$centre - 3.0}]
place_edge_pins [bus scan_in 4] $pin_side $pin_layer $pin_depth [expr {$centre - 3.0}] [expr {$centre - 0.5}]
place_edge_pins [list $clock_pin] $pin_side $pin_layer $pin_depth [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_edge_pins [bus scan_out 4] $pin_side $pin_layer $pin_depth [expr {$centre + 0.5}] [expr {$centre + 3.0}]
place_edge_pins $east_pins $pin_side $pin_layer $pin_depth [expr {$centre + 3.0}] [expr {$die_width - $core_margin - 1.0}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

write_stage 2_floorplan
