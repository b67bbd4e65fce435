# mlse_top pins: lanes by tile row on the west and east edges, clock and reset mid-west, the rest south
source flow/lib/flow.tcl
source flow/mlse_top/top.tcl
open_top_stage 2_floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

# ports by bus name and bit
set buses {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit]} {
        set bus $name
        set bit 0
    }
    dict set buses $bus $bit $name
}

proc port_bits {bus first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        if {![dict exists $::buses $bus $bit]} { error "pins: no port $bus bit $bit" }
        lappend names [dict get $::buses $bus $bit]
    }
    return $names
}

proc bus_ports {bus} {
    if {![dict exists $::buses $bus]} { error "pins: no port $bus" }
    set names {}
    foreach bit [lsort -integer [dict keys [dict get $::buses $bus]]] {
        lappend names [dict get $::buses $bus $bit]
    }
    return $names
}

# track grid of each pin layer, from the block's tracks
proc track_grid {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set lines [$grid getGridY]
    } else {
        set lines [$grid getGridX]
    }
    return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Pins are spread evenly from low to high along an edge, each on the nearest track of its layer.
set placed {}
proc place_along {names edge layers low high} {
    set count [llength $names]
    if {!$count} return
    set pitch [expr {($high - $low) / $count}]
    set units $::units
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [track_grid $layer] origin step
        set along [expr {round(($low + ($index + 0.5) * $pitch) * $units)}]
        set along [expr {double($origin + round(double($along - $origin) / $step) * $step) / $units}]
        set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $units}]
        switch $edge {
            west { set location [list 0 $along]; set size [list 0.2 $width] }
            east { set location [list $::die_width $along]; set size [list 0.2 $width] }
            south { set location [list $along 0]; set size [list $width 0.2] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend ::placed $name
        incr index
    }
}

# The clock and reset pins keep a window at mid-height on the west edge. A band that spans it puts its pins
# on both sides, in proportion to the room on each.
set middle [expr {$die_height / 2.0}]
set clock_window [list [expr {$middle - 1.5}] [expr {$middle + 3.5}]]
proc place_band {names edge layers low high} {
    lassign $::clock_window window_low window_high
    if {$edge ne "west" || $window_high <= $low || $window_low >= $high} {
        place_along $names $edge $layers $low $high
        return
    }
    set below [expr {max(0.0, $window_low - $low)}]
    set above [expr {max(0.0, $high - $window_high)}]
    set count [expr {int(round([llength $names] * $below / ($below + $above)))}]
    place_along [lrange $names 0 [expr {$count - 1}]] $edge $layers $low $window_low
    place_along [lrange $names $count end] $edge $layers $window_high $high
}

# row bands, from the placed tiles
set bands {}
dict for {lane inst} [tile_instances] {
    set row [expr {$lane / $tile_columns}]
    set box [$inst getBBox]
    dict set bands $row [list [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# sample lanes, west edge, lane by lane from the south of each band
dict for {row band} $bands {
    set names {}
    for {set lane [expr {$row * $tile_columns}]} {$lane < ($row + 1) * $tile_columns} {incr lane} {
        lappend names {*}[port_bits sample_data [expr {32 * $lane}] 32]
        lappend names {*}[port_bits sample_valid $lane 1]
        lappend names {*}[port_bits sample_window_start $lane 1]
    }
    place_band $names west $west_pin_layers {*}$band
}

# decision lanes, east edge
dict for {row band} $bands {
    set names {}
    for {set lane [expr {$row * $tile_columns}]} {$lane < ($row + 1) * $tile_columns} {incr lane} {
        lappend names {*}[port_bits decision_data [expr {4 * $lane}] 4]
        lappend names {*}[port_bits decision_valid $lane 1]
    }
    place_band $names east $east_pin_layers {*}$band
}

# clock and reset, mid-west
place_along [list $clock_port] west $west_pin_layers [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_along [list $reset_port] west $west_pin_layers [expr {$middle + 1.5}] [expr {$middle + 2.5}]

# packets, responses, scan and test, south edge under the spine and its channel
set names {}
foreach bus $south_ports {
    lappend names {*}[bus_ports $bus]
}
place_along $names south $south_pin_layers $core_margin_um [expr {$spine_width_um + $channel_um}]

set missing {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $placed} { lappend missing [$term getName] }
}
if {[llength $missing]} { error "pins: ports without a place: [lrange $missing 0 19]" }
record_figure placed_pins [llength $placed]

save_stage
