# Abstract and timing views of the tile for the top, one corner a session
# VIEW_STAGE (database), VIEW_CORNER (slow, typical or fast) and VIEW_DIR come from make.

source flow/mlse_tile/view_session.tcl
if {$::env(VIEW_EXTRACTED)} {
    source flow/eco/eco.tcl
    extract_routed $view_dir/mlse_tile_$corner.spef
} else {
    estimate_parasitics -placement
}

# The top balances its own branch against the tile's registers, so the tile's mean insertion goes with the view.
if {$clock_tree_built} {
    set handle [open $view_dir/mlse_tile_$corner.insertion w]
    puts $handle [format %.2f [mean_clock_arrival clk]]
    close $handle
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/mlse_tile.lef
}

# The model's setup and hold arcs carry the SDC's derates, which write_timing_model alone leaves out
# (flow/views/timing_model.tcl). It changes the session's constraints, so it comes last.
source flow/views/timing_model.tcl
write_derated_timing_model mlse_tile_$corner $view_dir/mlse_tile_$corner.lib clk
