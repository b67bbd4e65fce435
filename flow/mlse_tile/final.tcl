# mlse_tile final stage: hold and setup repair on global-route parasitics, incremental route of the touched nets,
# fill, and the final database with its DEF for the GDS
source flow/lib/flow.tcl
source flow/eco/eco.tcl
source flow/eco/swaps.tcl
source flow/eco/reroute.tcl
set ::clock_tree_built 1
open_stage 9_route

# netlist clean-up after the scan stitch
record_figure orphan_port_cells [remove_orphan_port_nets]
record_figure renamed_instances [rename_clashing_instances]

extract_routed
report_routed_timing routed_

# The resizer cannot repair on extracted parasitics (a segmentation fault in setup repair), nor on a global
# route laid over the detailed one (RSZ-0074). Every signal wire is removed, since the router routes every
# net again after fill anyway, and the repair runs on a fresh global route, as at the top.
record_figure eco_wires_destroyed [destroy_wires [signal_nets]]
report_congestion
estimate_parasitics -global_routing
report_routed_timing global_

# The hold margin covers the fast corner's minimum RC in sign-off, which the kit's single set of extraction
# rules does not give, and flat timing of the tile inside the top, which read 4 to 6 ps worse.
set before [net_signatures]
set masters [instance_masters]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 15
repair_timing -setup -setup_margin 5
# Transition: the repair judges slew on the global route, and the routed wires of a few nets read up to 49%
# slower (runs/tile-route-05), so nets over 220 ps there are split once more before the detailed route.
record_figure pre_route_splits [pre_route_splits 220 BUFx4f_ASAP7_75t_L]
set locked [lock_instances $masters]
detailed_placement
unlock_instances $locked
check_placement -verbose
record_figure eco_nets [llength [changed_nets $before]]
# The incremental pass runs few congestion iterations, so it may leave overflow that the first route had
# resolved: it is recorded, and the detailed route's markers decide.
utl::teeStringBegin
global_route -end_incremental -allow_congestion
record_figure eco_route_overflow [overflow_of [utl::teeStringEnd]]

report_design_state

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
report_register_groups
