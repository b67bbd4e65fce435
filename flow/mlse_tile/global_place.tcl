# mlse_tile global placement, scan enable tree and scan chain
source flow/lib/flow.tcl
source flow/scan/enable_tree.tcl
source flow/scan/stitch_chain.tcl
open_stage 4_power

# The scan enable reaches every flop, and timing-driven placement repaired it as a chain of buffers over a
# nanosecond long. So the initial placement comes first, the enable gets a tree by location, and the
# timing-driven placement then sees that tree.
set place_density 0.60
global_placement -density $place_density -skip_nesterov_place
build_enable_tree $scan_enable_port 10.8 24
global_placement -density $place_density -skip_initial_place -timing_driven -routability_driven

# Stripes of 40 rows keep each link within a few microns.
stitch_scan_chain $scan_in_port $scan_out_port 10.8

check_setup -unconstrained_endpoints
report_design_state
report_timing_state
report_register_groups
save_stage
