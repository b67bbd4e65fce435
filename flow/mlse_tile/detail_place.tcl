# mlse_tile detailed placement and the placement reports
source flow/lib/flow.tcl
open_stage 6_resize

detailed_placement
optimize_mirroring
check_placement -verbose

# every placed cell on both supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_design_state
report_timing_state
report_register_groups
save_stage

# Congestion with the pins in place; the routes are not kept.
report_congestion
