# mlse_top global route, M2 to M7, for the congestion and channel figures
# The final stage routes every net in detail once, after its repair and fill, so it is not done here.
source flow/lib/flow.tcl
source flow/mlse_top/top.tcl
set ::clock_tree_built 1
open_top_stage 8_clock

report_congestion
estimate_parasitics -global_routing
report_design_state
report_top_state
report_timing_state
save_stage
