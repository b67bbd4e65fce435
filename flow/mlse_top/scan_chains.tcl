# Scan chains 16 and 17 through the spine and the east strip, each starting and ending beside its pins at the
# south end of the spine. Chain 16 runs up the west half of its flops and down the east half. Chain 17 runs
# along the south channel to the east strip, up the strip, back along the north channel and down the
# easternmost spine flops.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strip_start [expr {[[$block getDieArea] xMax] - round($decision_strip_um * $units)}]
set spine {}
set strip {}
foreach flop [scan_flops] {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
        error "scan chains: [$flop getName] is a falling-edge flop, which this chain order does not handle"
    }
    if {[[$flop findITerm SI] getNet] ne "NULL"} { error "scan chains: [$flop getName] is already stitched" }
    lassign [$flop getLocation] x y
    if {$x >= $strip_start} {
        lappend strip [list $x $y $flop]
    } else {
        lappend spine [list $x $y $flop]
    }
}
set total [expr {[llength $spine] + [llength $strip]}]
if {$total == 0} { error "scan chains: no scan flops" }

# Chain 17 takes the strip and as many of the easternmost spine flops as make the two chains equal.
set spine [lsort -integer -index 0 $spine]
set first_count [expr {$total / 2}]
if {$first_count > [llength $spine]} { error "scan chains: the spine holds fewer flops than one chain" }
set west [lrange $spine 0 [expr {$first_count / 2 - 1}]]
set east [lrange $spine [expr {$first_count / 2}] [expr {$first_count - 1}]]
set rest [lrange $spine $first_count end]

proc flops_of {items} {
    set flops {}
    foreach item $items { lappend flops [lindex $item 2] }
    return $flops
}
set first [concat [flops_of [lsort -integer -index 1 $west]] [flops_of [lsort -integer -decreasing -index 1 $east]]]
set second [concat [flops_of [lsort -integer -index 1 $strip]] [flops_of [lsort -integer -decreasing -index 1 $rest]]]

proc link_chain {in_port out_port flops} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm $in_port]
    if {$in_term eq "NULL"} { error "scan chains: no port $in_port" }
    set link [$in_term getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block $in_port]
        $in_term connect $link
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $link
        set output [$flop findITerm QN]
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $link
        }
    }

    # The RTL ties the scan output low; its tie cell goes once the chain drives the port.
    set out_term [$block findBTerm $out_port]
    if {$out_term eq "NULL"} { error "scan chains: no port $out_port" }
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
    puts "scan chains: [llength $flops] flops from $in_port to $out_port"
    record_figure scan_chain_[regsub -all {\W} $in_port {}]_flops [llength $flops]
}

lassign $top_chains first_chain second_chain
link_chain $scan_in_port\[$first_chain\] $scan_out_port\[$first_chain\] $first
link_chain $scan_in_port\[$second_chain\] $scan_out_port\[$second_chain\] $second
record_figure scan_strip_flops [llength $strip]
