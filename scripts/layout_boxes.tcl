# Writes the die, the hardened tiles and the standard cells of a database as boxes in um, for layout_picture.py
# openroad -exit -no_init scripts/layout_boxes.tcl, with PICTURE_DB and PICTURE_BOXES set
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $::env(PICTURE_BOXES) w]

proc write_box {handle kind box units} {
    puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($units)}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

write_box $handle die [$block getDieArea] $units
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        write_box $handle tile [$inst getBBox] $units
    } elseif {[$master getType] eq "CORE"} {
        write_box $handle cell [$inst getBBox] $units
    }
}
close $handle
