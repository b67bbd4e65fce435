# SLVT share of each level's cells and the tile's utilization, from the final databases

source flow/lib/kit.tcl
source flow/lib/read_design.tcl

set slvt_limit $::env(MIX_SLVT_LIMIT)
set result_file $::env(MIX_RESULT)
file mkdir [file dirname $result_file]
set result [open $result_file w]
set failures 0
proc record {name args} {
    puts $::result "$name [join $args]"
    flush $::result
    puts "cell-mix: $name [join $args]"
}
proc fail {message} {
    incr ::failures
    record FAIL $message
}

# Cells fall in four kinds. Fill and decaps (CORE SPACER) are left out of both figures, since they only take
# the space that the logic left. Taps and endcaps (CORE WELLTAP) hold rows that no logic can use, and the
# specification's outline counts them, so they count towards utilization but not in the SLVT share, which is
# a share of logic cells. Hardened blocks count in neither: each is a level of its own.
proc kind_of {master} {
    set type [$master getType]
    if {[$master isBlock]} { return block }
    if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} { return fill }
    if {$type eq "CORE_WELLTAP" || [regexp {^TAPCELL} [$master getName]]} { return tap }
    if {[string match CORE* $type]} { return logic }
    return other
}

proc measure {level database} {
    if {![file exists $database]} {
        fail "$level: no database $database"
        return
    }
    if {[info exists ::env(MIX_LEFS)]} { set ::env(CHECK_LEFS) $::env(MIX_LEFS) }
    read_design_file $database
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set count {logic 0 tap 0 fill 0 block 0 other 0}
    set area {logic 0.0 tap 0.0 fill 0.0 block 0.0 other 0.0}
    set flavours {L 0 SL 0 R 0 {} 0}
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [kind_of $master]
        dict incr count $kind
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
        if {$kind eq "logic"} { dict incr flavours [kit_flavour_of [$master getName]] }
        if {$kind ne "block" && ![$inst isPlaced]} { incr unplaced }
    }

    set logic [dict get $count logic]
    record ${level}_cells logic $logic taps [dict get $count tap] fill_and_decap [dict get $count fill] \
        blocks [dict get $count block]
    if {[dict get $count other]} { fail "$level: [dict get $count other] cells of no known class" }
    if {[dict get $flavours {}]} { fail "$level: [dict get $flavours {}] logic cells of no known Vt" }
    if {$unplaced} { fail "$level: $unplaced cells not placed" }
    if {!$logic} {
        fail "$level: no logic cells"
        return
    }

    set share [expr {double([dict get $flavours SL]) / $logic}]
    record ${level}_vt SLVT [dict get $flavours SL] LVT [dict get $flavours L] RVT [dict get $flavours R] \
        slvt_share_pct [format %.2f [expr {100 * $share}]] limit_pct [format %.0f [expr {100 * $::slvt_limit}]]
    if {$share > $::slvt_limit} {
        fail [format "%s: SLVT share %.2f%% of %d logic cells, limit %.0f%%" $level [expr {100 * $share}] $logic \
            [expr {100 * $::slvt_limit}]]
    }
    if {$level ne "tile"} return

    # utilization at the frozen outline
    source $::env(MIX_TILE_SETUP)
    set core [$block getCoreArea]
    set side_x [expr {double([$core dx]) / $units}]
    set side_y [expr {double([$core dy]) / $units}]
    set used [expr {[dict get $area logic] + [dict get $area tap]}]
    set utilization [expr {$used / ($side_x * $side_y)}]
    record tile_utilization_pct [format %.2f [expr {100 * $utilization}]] target_pct \
        [format %.0f [expr {100 * $target_utilization}]] cell_area_um2 [format %.1f $used] \
        core_um [format %.2f $side_x] x [format %.2f $side_y] fill_and_decap_um2 [format %.1f [dict get $area fill]]
    if {[info exists frozen_core_um] && $frozen_core_um ne ""} {
        if {abs($side_x - $frozen_core_um) > 0.001 || abs($side_y - $frozen_core_um) > 0.001} {
            fail [format "tile: core %.2f x %.2f um, frozen at %.2f um square" $side_x $side_y $frozen_core_um]
        }
    } else {
        fail "tile: no frozen outline in $::env(MIX_TILE_SETUP)"
    }
    if {$utilization > $target_utilization} {
        fail [format "tile: utilization %.2f%% of the core, above %.0f%%" [expr {100 * $utilization}] \
            [expr {100 * $target_utilization}]]
    }
}

measure $::env(MIX_LEVEL) $::env(MIX_DB)
record end
close $result
exit [expr {$failures ? 1 : 0}]
