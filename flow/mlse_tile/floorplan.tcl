# mlse_tile floorplan: outline, rows, tracks, scan swap and taps
source flow/lib/flow.tcl
source flow/scan/swap_flops.tcl

read_kit_lefs
read_kit_liberty
read_verilog $build_dir/1_synth.v
link_design $level
set_cell_choices
read_constraints

# The first clocked tile grew 16% from its netlist with scan twins (9% in timing-driven placement, 2% in
# setup repair, 4% in the tree and hold repair), so the margin is 20%, which leaves 4% for routing repair
# and later changes.
set area_margin 0.20
set tap_distance_um 25

# netlist area
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set netlist_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set netlist_area [expr {$netlist_area + $area}]
    if {[regexp {^(DFF\w+)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base flavour]
        && [dict exists $kit_scan_twins $base]} {
        set twin [$db findMaster [dict get $kit_scan_twins $base]_ASAP7_75t_$flavour]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $units / $units}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
        incr flops
    }
}

# The outline holds the netlist, its scan twins and a margin for the clock tree and timing repair at the
# target utilization. Taps are counted once a first side is known, as endcaps on both ends of every row and a
# checkerboard at the tap distance.
set tap_master [$db findMaster $kit_tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $units / $units}]
set cell_area [expr {($netlist_area + $scan_area) * (1.0 + $area_margin)}]
set tap_count 0
set step [expr {2 * $kit_row_height}]
for {set pass 0} {$pass < 2} {incr pass} {
    set needed [expr {$cell_area + $tap_count * $tap_area}]
    set core_side [expr {ceil(sqrt($needed / $target_utilization) / $step) * $step}]
    set rows [expr {int(round($core_side / $kit_row_height))}]
    set tap_count [expr {$rows * (2 + ceil($core_side / $tap_distance_um / 2.0))}]
}
set derived_side $core_side
if {$frozen_core_um ne ""} { set core_side $frozen_core_um }
set die_side [expr {$core_side + 2 * $core_margin_um}]

puts [format "floorplan: netlist %.1f um2 with %d flops, scan twins add %.1f um2" $netlist_area $flops $scan_area]
puts [format "floorplan: with %.0f%% for tree and repair and %d taps, %.1f um2 of cells" \
    [expr {100 * $area_margin}] [expr {int($tap_count)}] $needed]
puts [format "floorplan: core side %.2f um at %.0f%% derived, %.2f um used, die %.2f um square" \
    $derived_side [expr {100 * $target_utilization}] $core_side $die_side]
record_figure netlist_area_um2 [format %.1f $netlist_area]
record_figure core_side_um [format %.2f $core_side]
record_figure die_side_um [format %.2f $die_side]

initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin_um $core_margin_um \
        [expr {$core_margin_um + $core_side}] [expr {$core_margin_um + $core_side}]]
source $kit_dir/openRoad/make_tracks.tcl
set_layers

# scan flops
swap_scan_flops $kit_scan_twins $scan_exempt $scan_enable_port

# Each load gets a tie cell of its own, so that no tie net crosses the tile.
repair_tie_fanout -separation 2 [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout -separation 2 [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

# taps and endcaps
tapcell -distance $tap_distance_um -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

report_design_state
save_stage
