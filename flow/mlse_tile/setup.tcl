# mlse_tile settings shared by its stages and checks

# constraints
set sdc_file constraints/mlse_tile/func.sdc
set clock_port clk

# The flow reads the func constraints with the scan controls free, so that repair also sees the shift paths.
# Sign-off holds them by case analysis in each mode.
set free_ports {scan_enable test_mode}

# outline
set target_utilization 0.52
set core_margin_um 1.08
set frozen_core_um 130.68

# routing layers
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set max_clock_layer M6
set layer_adjustment 0.25

# pins, west to east along the south edge, as fractions of the edge
set pin_layer M5
set pin_edge bottom
set pin_groups {
    lane      0.00 0.26 {lane_data* lane_valid lane_window_start bank_swap}
    control   0.26 0.34 {rst_n scan_enable test_mode scan_in}
    bank      0.34 0.74 {bank_data* bank_valid bank_index*}
    scan_end  0.74 0.80 {scan_out}
    decision  0.80 1.00 {decision_data* decision_valid}
}
set clock_pin_position 0.50

# supply pins
set supply_pin_layer M6

# scan
set scan_enable_port scan_enable
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exempt {}

# Vt mix, as shares of the core cells
set slvt_limit 0.28
set slvt_aim 0.20

# register groups of the timing reports, by flat instance name
set register_groups {
    loop1 {u_metric_array.transition_metric* u_metric_array.path_metric*}
    loop2 {g_acs*.u_acs.path_metric_* g_acs*.u_acs.branch_* g_acs*.u_acs.predecessor*}
    survivor {u_survivor.survivor_*}
}
