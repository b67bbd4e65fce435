# Settings of the floorplan_bad case, which the floorplan and CI checks must reject

set sdc_file tests/cases/floorplan_bad.sdc
set clock_port clk
set free_ports {}

set target_utilization 0.52
set core_margin_um 0.54
set frozen_core_um 2.16

set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set max_clock_layer M6
set layer_adjustment 0.25

set pin_layer M5
set pin_edge bottom
set pin_groups {
    lane      0.00 0.30 {lane_data*}
    control   0.30 0.60 {scan_enable test_mode scan_in}
    decision  0.60 1.00 {decision_data*}
}
set clock_pin_position 0.50

set supply_pin_layer M6

set scan_enable_port scan_enable
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exempt {}
