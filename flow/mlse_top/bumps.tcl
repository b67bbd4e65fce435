# Bump sites on a 50 um grid centred on the die, supply and ground alternating along both axes. Each site becomes
# a pin of its net on the net's M9 straps under the bump's landing, so that the drop is taken from the bumps
# and not from the whole of M9.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set bump_layer [[ord::get_db_tech] findLayer M9]

# M9 straps of each net
set straps {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "bumps: no net $name" }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $bump_layer} continue
            dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict exists $straps $name]} { error "bumps: $name has no M9 strap" }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $name]
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
}

set columns [expr {int(floor($die_width / $bump_pitch_um))}]
set rows [expr {int(floor($die_height / $bump_pitch_um))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch_um) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch_um) / 2.0}]
set half [expr {round($bump_landing_um / 2.0 * $units)}]
set sites {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {round(($first_x + $column * $bump_pitch_um) * $units)}]
        set y [expr {round(($first_y + $row * $bump_pitch_um) * $units)}]
        set shapes 0
        foreach strap [dict get $straps $name] {
            lassign $strap x_low y_low x_high y_high
            set x_low [expr {max($x_low, $x - $half)}]
            set x_high [expr {min($x_high, $x + $half)}]
            set y_low [expr {max($y_low, $y - $half)}]
            set y_high [expr {min($y_high, $y + $half)}]
            if {$x_low >= $x_high || $y_low >= $y_high} continue
            set pin [odb::dbBPin_create [$block findBTerm $name]]
            odb::dbBox_create $pin $bump_layer $x_low $y_low $x_high $y_high
            $pin setPlacementStatus FIRM
            incr shapes
        }
        if {!$shapes} { error "bumps: no $name strap under the site at column $column, row $row" }
        dict incr sites $name
    }
}
dict for {name count} $sites {
    record_figure bump_sites_$name $count
}
