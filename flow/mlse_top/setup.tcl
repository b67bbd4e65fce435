# mlse_top settings shared by its stages and checks

# constraints
set sdc_file constraints/mlse_top/func.sdc
set clock_port clk

# The flow reads the func constraints as sign-off does, with scan_enable and test_mode held at 0. Freed, they
# would time every scan enable and chain link of the spine at the core period from the south edge, which no
# mode asks for. Sign-off times the shift paths in mode shift.
set free_ports {}

# tile views, written by the tile flow from its placed or routed database, one corner a session
set tile_master mlse_tile
set tile_view_dir build/mlse_tile/views
if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} { set tile_view_dir $::env(TILE_VIEWS) }
set tile_lef $tile_view_dir/mlse_tile.lef
set tile_liberty [list slow $tile_view_dir/mlse_tile_slow.lib fast $tile_view_dir/mlse_tile_fast.lib]
set tile_instance_pattern {^g_tile\\?\[([0-9]+)\\?\]\.u_tile$}
set tile_columns 4
set tile_rows 3
set tile_clock_pin clk

# floorplan, in um
set spine_width_um 30
set channel_um 12
set decision_strip_um 8
set core_margin_um 1.08

# The tiles' pins sit on their tracks only if every tile origin is a multiple of the M5 pitch (0.048) and the
# site width (0.054). Origins in y are whole row pairs, so that the rows beside a tile end on its edges.
set tile_grid_x_um 0.432
set tile_grid_y_um 0.540

# Rows stop short of every tile edge, so that the cells beside a tile leave its pins room for access.
set tile_halo_um 1.08

# clock root, at mid-height and three quarters of the way across the spine
set root_gate_pattern ICG*
set root_x_fraction 0.75

# registers placed and clocked by name: each root gate's enable register on the early tap, the lane stages
# on their tiles' clocks, and the reset register of each region
set enable_register_pattern {u_clock_enable.g_lane[*].enable_reg}
set lane_stage_pattern {g_tile[%d].u_lane_stage.*}
set reset_sync_pattern {u_reset_control.u_reset_sync.*_reg}
set reset_register_prefix u_reset_control
# Bank bus row copies: each row's clock gate, valid register and the registers behind the gate go into the
# row's channel, on a clock branch of their own that leads the spine's mean arrival by the lead below, so that
# the far tile's bank pins see half the 500 um run from the spine and some of the cycle back (runs/top-route-04).
set bank_row_gate_pattern {u_bank_broadcast.g_row[%d].u_gate.u_icg}
set bank_row_valid_pattern {u_bank_broadcast.g_row[%d].valid_reg}
set bank_row_lead_ps 60
# width of the fence that keeps the buffers and inverters behind each row's tile reset register beside it
set reset_fence_um 20.0
# how far ahead of the spine's mean arrival the clock stage puts each row's tile reset register (clock.tcl)
set reset_lead_ps 30.0
set lockup_latch_name scan_lockup_early_tap
set lockup_latch_cell DLLx1_ASAP7_75t_L

# routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set max_clock_layer M7
set layer_adjustment 0.25

# Channel use counts every signal layer along a channel, since the router takes M2 and M3 there as well as
# the M4 and M6 that the specification's track count has.
set channel_layers {HORIZONTAL {M2 M4 M6} VERTICAL {M3 M5 M7}}

# pins
set west_pin_layers {M4}
set east_pin_layers {M4}
set south_pin_layers {M5 M3}
set south_ports {
    config_data config_valid config_last
    response_data response_valid response_last
    test_mode scan_enable scan_in scan_out
}
set reset_port rst_n

# power grid
set tile_supply_layer M6
set bump_pitch_um 50
# Each bump lands on the M9 straps within a 16 um square around its site.
set bump_landing_um 16

# taps
set tap_distance_um 25

# scan
set scan_enable_port scan_enable
set scan_in_port scan_in
set scan_out_port scan_out
# The synchronizer's first stage keeps its flop, since no scan flop of the kit has an asynchronous clear.
set scan_exempt {*.meta_n_reg}
# The tiles hold the first chains, one each, and the spine and east strip share the two after them.
set top_chains [list [expr {$tile_columns * $tile_rows}] [expr {$tile_columns * $tile_rows + 1}]]

# placement
set decision_port_pattern decision_*
set place_density 0.60
# The tiles' timing models carry no slew limit on their pins, so every long net gets a repeater at a fixed
# spacing. On placement estimates 150 um looked fastest, but routed and extracted its segments took 177 to
# 235 ps of wire and reached the tile pins at up to 709 ps slew at SS, so the spacing is that of the clock
# repeaters.
set max_wire_um 80
set setup_margin_ps 0
