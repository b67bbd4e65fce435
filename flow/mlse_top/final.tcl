# mlse_top final stage: hold and setup repair on placement parasitics, global route, fill, the one detailed
# route, and the final database with its DEF for the GDS
source flow/lib/flow.tcl
source flow/eco/eco.tcl
source flow/mlse_top/top.tcl
set ::clock_tree_built 1
open_top_stage 9_route

# netlist clean-up after the scan stitch
record_figure orphan_port_cells [remove_orphan_port_nets]
record_figure renamed_instances [rename_clashing_instances]

# Repair on the global route's estimate stopped in its incremental route (GRT-0228, an edge usage of 65535),
# so the repair runs on placement parasitics before one fresh global route, which the detailed route follows.
# The clock wires are estimated on M5 as in the clock stage, not at the kit's 51 ohm/um, which put the
# spine's registers 150 ps later than the tree was balanced for.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_routed_timing placed_
# The lane stages' paths from the lookahead registers lost about 31 ps of hold from this estimate to sign-off,
# which read -15.8 ps at FF behind a 15 ps margin (runs/signoff-04), so the lane stages' clock pins take 35 ps
# more hold uncertainty during the repair, as the port registers did in the clock stage.
set lane_clock_pins {}
dict for {lane tile} [tile_instances] {
    foreach inst [instances_matching [format $lane_stage_pattern $lane]] {
        if {[is_flop [$inst getMaster]]} { lappend lane_clock_pins [get_pins [$inst getName]/CLK] }
    }
}
record_figure lane_stage_hold_pins [llength $lane_clock_pins]
set_clock_uncertainty -hold 43 $lane_clock_pins
repair_timing -hold -hold_margin 15
unset_clock_uncertainty -hold $lane_clock_pins
check_register_clocks "hold repair"
repair_timing -setup -setup_margin 5
check_register_clocks "setup repair"
record_figure row_channel_moves [move_cells_to_row_channels]
detailed_placement
check_placement -verbose
report_congestion

report_design_state
report_top_state

# Fill and decaps go in before the router, which then keeps its wires clear of them.
# Each gap takes fill of its neighbours' threshold voltage, so every flavour is offered.
set fill_cells {}
foreach flavour {L R SL} {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${base}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $report_dir/$stage.drc.rpt -verbose 1
record_figure route_markers [route_markers $report_dir/$stage.drc.rpt]
check_antennas -report_file $report_dir/$stage.antenna.rpt

# Extraction drops the router's patches, so the database and the DEF are written first.
save_stage
write_def [stage_file $stage def]

extract_routed
report_routed_timing
