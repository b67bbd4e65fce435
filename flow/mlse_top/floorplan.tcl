# mlse_top floorplan: outline from the tile's size, tiles, rows, scan swap, taps and the clock root
source flow/lib/flow.tcl
source flow/scan/swap_flops.tcl
source flow/mlse_top/top.tcl

read_kit_lefs
read_tile_lef
read_kit_liberty
read_tile_liberty
read_verilog $synth_dir/1_synth.v
link_design $level
set_cell_choices
read_constraints

# tile side, from its LEF
set db [ord::get_db]
set units [[$db getTech] getDbUnitsPerMicron]
set tile [$db findMaster $tile_master]
if {$tile eq "NULL"} { error "floorplan: no master $tile_master" }
set tile_side [expr {double([$tile getWidth]) / $units}]
if {[$tile getWidth] != [$tile getHeight]} {
    error "floorplan: $tile_master is [$tile getWidth] by [$tile getHeight] units, not square"
}

# outline
set die_width [expr {$spine_width_um + ($tile_columns + 1) * $channel_um + $tile_columns * $tile_side \
    + $decision_strip_um}]
set die_height [expr {($tile_rows + 1) * $channel_um + $tile_rows * $tile_side}]
puts [format "floorplan: tile %.3f um, die %.3f by %.3f um" $tile_side $die_width $die_height]
record_figure tile_side_um [format %.3f $tile_side]
record_figure die_width_um [format %.3f $die_width]
record_figure die_height_um [format %.3f $die_height]

initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um \
        [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
source $kit_dir/openRoad/make_tracks.tcl
set_layers

# tiles
source flow/mlse_top/tiles.tcl

# scan flops
swap_scan_flops $kit_scan_twins $scan_exempt $scan_enable_port

# Each load gets a tie cell of its own, so that no tie net crosses the spine.
repair_tie_fanout -separation 2 [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout -separation 2 [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

# taps and endcaps, with the rows cut around the tiles
tapcell -distance $tap_distance_um -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $tile_halo_um -halo_width_y $tile_halo_um

record_figure placeable_spine_um2 [format %.1f [expr {($spine_width_um - $core_margin_um) \
    * ($die_height - 2 * $core_margin_um)}]]

# clock root
source flow/mlse_top/clock_root.tcl

report_design_state
save_stage
