# Scan chain stitched by clock net and location, from the scan input port through every scan flop to the scan
# output port

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# The chain takes the flops of one clock net after another, because links between clock gates need hold
# buffers: stitched by location alone, the first placed tile had 1,945 of its 2,478 hold buffers on scan
# inputs. Within a clock net the chain runs up and down vertical stripes of the given width, west to east,
# so that each link is short.
proc stitch_scan_chain {in_port out_port stripe_um} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set stripe [expr {int($stripe_um * $units)}]

    set domains {}
    foreach flop [scan_flops] {
        if {[string match SDFL* [[$flop getMaster] getName]]} {
            error "scan stitch: [$flop getName] is a falling-edge flop, which this chain order does not handle"
        }
        if {[[$flop findITerm SI] getNet] ne "NULL"} { error "scan stitch: [$flop getName] is already stitched" }
        set clock [[$flop findITerm CLK] getNet]
        if {$clock eq "NULL"} { error "scan stitch: [$flop getName] has no clock" }
        lassign [$flop getLocation] x y
        set column [expr {($x - [$core xMin]) / $stripe}]
        set height [expr {$column % 2 ? -$y : $y}]
        dict lappend domains [$clock getName] [list $column $height $x $flop]
    }
    if {![dict size $domains]} { error "scan stitch: no scan flops" }

    # clock nets from west to east by their mean position
    set centres {}
    dict for {clock members} $domains {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 2]
        }
        lappend centres [list [expr {$sum / [llength $members]}] $clock]
    }
    set ordered {}
    foreach centre [lsort -integer -index 0 $centres] {
        set members [dict get $domains [lindex $centre 1]]
        lappend ordered {*}[lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $members]]]
    }

    # scan input
    set in_term [$block findBTerm $in_port]
    if {$in_term eq "NULL"} { error "scan stitch: no port $in_port" }
    set link [$in_term getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block $in_port]
        $in_term connect $link
    }

    # flops, each SI on the previous QN
    set count 0
    foreach item $ordered {
        set flop [lindex $item 3]
        [$flop findITerm SI] connect $link
        set output [$flop findITerm QN]
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $link
        }
        incr count
    }

    # The RTL ties the scan output low; its tie cell goes once the chain drives the port.
    set out_term [$block findBTerm $out_port]
    if {$out_term eq "NULL"} { error "scan stitch: no port $out_port" }
    set old [$out_term getNet]
    if {$old ne "NULL"} {
        $out_term disconnect
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
    $out_term connect $link

    puts "scan stitch: $count flops of [dict size $domains] clock nets from $in_port to $out_port"
    return $count
}
