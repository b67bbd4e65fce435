# Abstract and timing views of the tile for the top, one corner a session
# VIEW_STAGE (database), VIEW_CORNER (slow, typical or fast) and VIEW_DIR come from make.

source flow/lib/kit.tcl
set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# one corner only: with several loaded, every view takes the slow clock-to-output
read_lef $kit_tech_lef
foreach flavour {L SL R} {
    read_lef [kit_cell_lef $flavour]
}
source $kit_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach flavour {L SL R} {
    foreach file [kit_liberty $kit_corner $flavour] {
        read_liberty $file
    }
}
read_db $::env(VIEW_STAGE)

# The top drives the tile's pins itself, so the views are written without the SDC's driving cells,
# which the timing model would otherwise count into every input arc.
set clock_tree_built $::env(VIEW_PROPAGATED)
set handle [open constraints/mlse_tile/func.sdc]
set text [read $handle]
close $handle
set kept {}
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        lappend kept $line
    }
}
eval [join $kept "\n"]
source $kit_dir/setRC.tcl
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
