# Tiles: lane k at row k / 4 and column k % 4, row 0 at the south

set tile_origins {}
dict for {lane inst} [tile_instances] {
    set row [expr {$lane / $tile_columns}]
    set column [expr {$lane % $tile_columns}]
    set x [expr {$spine_width_um + $channel_um + $column * ($tile_side + $channel_um)}]
    set y [expr {$channel_um + $row * ($tile_side + $channel_um)}]
    set x [expr {round($x / $tile_grid_x_um) * $tile_grid_x_um}]
    set y [expr {round($y / $tile_grid_y_um) * $tile_grid_y_um}]
    # Every tile is R0, so that its pins face the channel below its row, where its lane, bank and decision
    # wires run.
    $inst setOrient R0
    $inst setOrigin [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
    dict set tile_origins $lane [list $x $y]
    puts [format "tiles: lane %2d at row %d column %d, %s at (%.3f, %.3f)" $lane $row $column [$inst getName] $x $y]
}

# narrowest channels after the grid snap
set narrowest_x $spine_width_um
set narrowest_y $die_height
for {set lane 0} {$lane < $tile_columns * $tile_rows} {incr lane} {
    lassign [dict get $tile_origins $lane] x y
    if {$lane % $tile_columns == 0} {
        set narrowest_x [expr {min($narrowest_x, $x - $spine_width_um)}]
    } else {
        set west [lindex [dict get $tile_origins [expr {$lane - 1}]] 0]
        set narrowest_x [expr {min($narrowest_x, $x - $west - $tile_side)}]
    }
    if {$lane % $tile_columns == $tile_columns - 1} {
        set narrowest_x [expr {min($narrowest_x, $die_width - $decision_strip_um - $x - $tile_side)}]
    }
    if {$lane < $tile_columns} {
        set narrowest_y [expr {min($narrowest_y, $y)}]
    } else {
        set south [lindex [dict get $tile_origins [expr {$lane - $tile_columns}]] 1]
        set narrowest_y [expr {min($narrowest_y, $y - $south - $tile_side)}]
    }
    if {$lane >= $tile_columns * ($tile_rows - 1)} {
        set narrowest_y [expr {min($narrowest_y, $die_height - $y - $tile_side)}]
    }
}
record_figure narrowest_column_channel_um [format %.3f $narrowest_x]
record_figure narrowest_row_channel_um [format %.3f $narrowest_y]
