# Timing model of the top at one corner, in mode func, written as the tile flow writes the tile's

source flow/lib/kit.tcl
set_thread_count $::env(THREADS)

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set out $::env(HANDOFF_OUT)
set name ${level}_$corner

# One corner a session: with several loaded, every view takes the slow clock-to-output.
source $kit_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach flavour {L SL R} {
    foreach file [kit_liberty $kit_corner $flavour] {
        read_liberty $file
    }
}
if {[info exists ::env(HANDOFF_MACRO_LIBERTY)] && $::env(HANDOFF_MACRO_LIBERTY) ne ""} {
    read_liberty $::env(HANDOFF_MACRO_LIBERTY)
}
read_db $::env(HANDOFF_DB)

# net names as in the hand-off SPEF
source scripts/parasitics.tcl
rename_clashing_nets [ord::get_db_block]
read_spef $out/$level.spef

# constraints without driving cells
# write_timing_model keeps the port drivers, so a driving cell on the clock port would go into every arc and
# one on a data input into its setup. The block's user drives the pins with cells of its own.
set ::clock_tree_built 1
set dropped 0
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
    incr ::dropped [llength [lindex $args end]]
}
rename ::sta::sta_warn ::sta::sta_warn_saved
proc ::sta::sta_warn {id message} {
    error "constraints: $message (STA-$id)"
}
set failed [catch {read_sdc constraints/$level/func.sdc} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_saved ::sta::sta_warn
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
if {$failed} { error $message }
if {!$dropped} {
    error "handoff: constraints/$level/func.sdc set no driving cell, so the dropping of them is untested"
}

# The SDC's set_load changes the port nets, which the timer only takes into account once the SPEF is
# read again.
read_spef $out/$level.spef

# The setup and hold arcs carry the SDC's derates, which write_timing_model alone leaves out.
source flow/views/timing_model.tcl
set model_slacks [list [sta::worst_slack -max] [sta::worst_slack -min]]
write_derated_timing_model $name $out/$name.lib clk
puts [format "handoff: %s at %s, driving cells left out on %d ports, setup %.1f ps, hold %.1f ps inside the level" \
    $level $corner $dropped {*}$model_slacks]
