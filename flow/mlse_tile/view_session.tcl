# The tile's timing session at one corner, for its views and its boundary figures: the kit at that corner, the
# database, and the SDC without its driving cells.
# VIEW_STAGE (database), VIEW_CORNER (slow, typical or fast), VIEW_DIR and VIEW_PROPAGATED come from make.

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
