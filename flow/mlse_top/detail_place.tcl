# mlse_top detailed placement and the placement reports
source flow/lib/flow.tcl
source flow/mlse_top/top.tcl
open_top_stage 6_resize

detailed_placement
# repeaters that legalization left in a column channel at a tile row's mid-height go to a row channel
record_figure row_channel_moves_legal [move_cells_to_row_channels]
detailed_placement

# Legalizing moves the repeaters that repair put over the tiles out into the channels, which cost the runs to
# column 3 up to 65 ps, so setup is repaired once more on the legal placement and the new cells legalized.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -sequence unbuffer,sizeup,swap,buffer,clone,split,vt_swap
detailed_placement
record_figure row_channel_moves_repair [move_cells_to_row_channels]
detailed_placement
optimize_mirroring
check_placement -verbose

# every placed cell and tile on both supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_design_state
report_top_state
report_timing_state
save_stage

# channel use at global route, with the routes not kept
report_channel_use
