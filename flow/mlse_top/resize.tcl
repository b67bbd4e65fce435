# mlse_top electrical repair and setup repair at the slow corner
source flow/lib/flow.tcl
source flow/mlse_top/top.tcl
open_top_stage 5_global_place
estimate_parasitics -placement

# ports and electrical limits
buffer_ports -inputs -outputs -buffer_cell $kit_port_driver
repair_design -max_wire_length $max_wire_um

# Sizing and buffering in LVT come first, and a swap to SLVT only where they fall short.
repair_timing -setup -setup_margin $setup_margin_ps -sequence unbuffer,sizeup,swap,buffer,clone,split,vt_swap

report_design_state
report_top_state
report_timing_state
save_stage
