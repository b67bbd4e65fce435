# Constraints of the floorplan_bad case: every name matches, and decision_data[0] has no output delay

create_clock -name clk -period 889 [get_ports clk]
set_input_delay -clock clk 400 [get_ports {lane_data[0] scan_in scan_enable test_mode}]
set_output_delay -clock clk 400 [get_ports scan_out]
