# mlse_tile pins, all on the south edge in the order of the data flow
source flow/lib/flow.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $units}]

# Ports are matched by name, and a pattern that matches nothing stops the stage.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} { lappend found [$term getName] }
        }
        if {![llength $found]} { error "pins: no port matches $pattern" }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# clock pin
set clock_x [expr {$clock_pin_position * $width}]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $clock_x 0] -pin_size {0.024 0.2} \
    -force_to_die_boundary
set placed [list $clock_port]

# signal groups
foreach {group from to patterns} $pin_groups {
    set names [ports_matching $patterns]
    set_io_pin_constraint -region $pin_edge:[expr {$from * $width}]-[expr {$to * $width}] -pin_names $names
    set_io_pin_constraint -group -order -pin_names $names
    puts "pins: $group has [llength $names] pins from [format %.1f [expr {$from * $width}]] um"
    lappend placed {*}$names
}
set missing {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $placed} { lappend missing [$term getName] }
}
if {[llength $missing]} { error "pins: ports in no group: $missing" }

# The row channel runs along the south edge, so the other edges get no pins.
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks \
    -exclude top:* -exclude left:* -exclude right:*

save_stage
