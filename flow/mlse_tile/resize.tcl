# mlse_tile electrical repair and setup repair at the slow corner
source flow/lib/flow.tcl
open_stage 5_global_place
estimate_parasitics -placement

# ports and electrical limits
buffer_ports -inputs -outputs -buffer_cell $kit_port_driver
repair_design

# The resizer fixes its cell choices once a session, so SLVT is held back by the order of the moves: sizing
# and buffering in LVT come first, and a swap to SLVT only where they fall short. On the first placed tile
# this pass stopped at -109 ps, and a second pass with the swap first took it to -73 ps at 4.6% SLVT.
repair_timing -setup -setup_margin 0 -sequence unbuffer,sizeup,swap,buffer,clone,split,vt_swap
repair_timing -setup -setup_margin 0

report_design_state
report_timing_state
report_register_groups
save_stage
