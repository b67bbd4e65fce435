# mlse_tile global and detailed routing, M2 to M6
source flow/lib/flow.tcl
set ::clock_tree_built 1
open_stage 8_clock

report_congestion

# The kit has no antenna diode, so antennas are only checked after detailed routing.
detailed_route -output_drc $report_dir/$stage.drc.rpt -verbose 1
check_antennas -report_file $report_dir/$stage.antenna.rpt

report_design_state
save_stage
