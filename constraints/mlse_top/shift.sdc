# mlse_top in mode shift, times in ps and loads in fF

# shift clock, 100 MHz on the core clock's pin
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Every scan flop takes its scan input in this mode, so only the chains are timed through the flops.
set_case_analysis 1 [get_ports scan_enable]
# Test mode holds every clock gate open, so each chain shifts whatever its lane's enables are.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, 40% of the shift period on every port, against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample lanes, west edge
set_input_delay {*}$outside -min 0 [get_ports sample_*]
set_input_delay {*}$outside -max 4000 [get_ports sample_*]

# decision lanes, east edge
set_output_delay {*}$outside -min 0 [get_ports decision_*]
set_output_delay {*}$outside -max 4000 [get_ports decision_*]

# configuration packets and responses, south edge
set_input_delay {*}$outside -min 0 [get_ports config_*]
set_input_delay {*}$outside -max 4000 [get_ports config_*]
set_output_delay {*}$outside -min 0 [get_ports response_*]
set_output_delay {*}$outside -max 4000 [get_ports response_*]

# scan and test ports, south edge
set_input_delay {*}$outside -min 0 [get_ports {scan_enable test_mode scan_in[*]}]
set_input_delay {*}$outside -max 4000 [get_ports {scan_enable test_mode scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
set_output_delay {*}$outside -max 4000 [get_ports scan_out[*]]

# reset
# rst_n is asynchronous and reaches only the synchronizer's first stage, which clears at once. Its release is
# bounded as in mode func, within the cycle after the input delay, less the setup uncertainty.
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_max_delay -from [get_ports rst_n] 9973
# The pin has no hold relation to clk, and the second stage absorbs a release too close to an edge.
set_false_path -hold -from [get_ports rst_n]
