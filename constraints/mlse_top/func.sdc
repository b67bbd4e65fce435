# mlse_top in mode func, times in ps and loads in fF

# core clock, 1,125 MHz
create_clock -name clk -period 889 [get_ports clk]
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
# Shift is off in this mode, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_enable]
# Test mode is off in this mode, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, against the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample lanes, west edge
set_input_delay {*}$outside -min 0 [get_ports sample_*]
set_input_delay {*}$outside -max 356 [get_ports sample_*]

# decision lanes, east edge
set_output_delay {*}$outside -min 0 [get_ports decision_*]
set_output_delay {*}$outside -max 445 [get_ports decision_*]

# configuration packets and responses, south edge
set_input_delay {*}$outside -min 0 [get_ports config_*]
set_input_delay {*}$outside -max 400 [get_ports config_*]
set_output_delay {*}$outside -min 0 [get_ports response_*]
set_output_delay {*}$outside -max 400 [get_ports response_*]

# scan and test ports, south edge
set_input_delay {*}$outside -min 0 [get_ports {scan_enable test_mode scan_in[*]}]
set_input_delay {*}$outside -max 400 [get_ports {scan_enable test_mode scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
set_output_delay {*}$outside -max 400 [get_ports scan_out[*]]
# Every scan flop takes its functional input in this mode, so a path from scan_in ends at a scan input that
# nothing reads. The tiles' timing models cannot see that and would time their chain inputs at this period,
# across up to 700 um from the south edge. Setup is left to mode shift, and hold stays checked here.
set_false_path -setup -from [get_ports scan_in[*]]
# Likewise nothing outside reads scan_out in this mode, where it carries the last flop of each chain.
set_false_path -setup -to [get_ports scan_out[*]]

# reset
# rst_n is asynchronous and reaches only the synchronizer's first stage, which clears at once. Its release is
# bounded like any other input, within the cycle after the 400 ps that the outside takes, so that it is taken
# at a known edge. The bound is the period less the setup uncertainty and counts the tree's latency at both
# ends: with -ignore_clock_latency it failed by the whole mean arrival once the tree was built.
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_max_delay -from [get_ports rst_n] 862
# The pin has no hold relation to clk, and the second stage absorbs a release too close to an edge.
set_false_path -hold -from [get_ports rst_n]
