# Constraints of the floorplan_bad case: one name matches nothing

create_clock -name clk -period 889 [get_ports clk]
set_input_delay -clock clk 400 [get_ports {lane_data[0] scan_in scan_enable}]
set_output_delay -clock clk 400 [get_ports scan_out]
set_input_delay -clock clk 400 [get_ports no_such_port]
