# mlse_top final stage: hold and setup repair on global-route parasitics, fill, the one detailed route, and the
# final database with its DEF for the GDS
source flow/lib/flow.tcl
source flow/eco/eco.tcl
source flow/mlse_top/top.tcl
set ::clock_tree_built 1
open_top_stage 9_route

# netlist clean-up after the scan stitch
record_figure orphan_port_cells [remove_orphan_port_nets]
record_figure renamed_instances [rename_clashing_instances]

# The global route is run again, since the router's own state does not travel in the database.
report_congestion
estimate_parasitics -global_routing
report_routed_timing global_

# The hold margin covers the fast corner's minimum RC in sign-off, which the kit's single set of extraction
# rules does not give.
set before [net_signatures]
set masters [instance_masters]
global_route -start_incremental
repair_timing -hold -hold_margin 15
repair_timing -setup -setup_margin 5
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
