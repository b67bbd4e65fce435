# Scan chains through the lane stages and the spine. Each lane stage ends its tile's chain. The spine and the
# east strip share the two chains after the tiles', each starting and ending beside its pins at the south end
# of the spine. The first runs up the west half of its flops and down the east half. The second runs along the
# south channel to the east strip, up the strip, back along the north channel and down the easternmost spine
# flops.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strip_start [expr {[[$block getDieArea] xMax] - round($decision_strip_um * $units)}]

# Each flop's scan input on the net given, each next on the last one's output; returns the last output net.
# The lockup latch passes the bit on its D and Q.
proc link_flops {link flops} {
    set block [ord::get_db_block]
    foreach flop $flops {
        if {[[$flop getMaster] findMTerm SI] eq "NULL"} {
            [$flop findITerm D] connect $link
            set output [$flop findITerm Q]
        } else {
            [$flop findITerm SI] connect $link
            set output [$flop findITerm QN]
        }
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $link
        }
    }
    return $link
}

# Lane k's stage goes into chain k just after tile k, west to east under the tile, so that the chain stays in
# the row channel and shifts on the tile's own clock. Behind the tile rather than ahead of it, the stage leaves
# every tile input as synthesis connected it: ahead of it, the stage drove each tile's scan_in, which the
# equivalence, RTL and crossing checks all read as a changed macro input (runs/signoff-03). The port moves from
# the tile's scan_out to the stage's last flop.
set own_chain {}
set stage_flops 0
dict for {lane tile} [tile_instances] {
    set flops {}
    foreach inst [instances_matching [format $lane_stage_pattern $lane]] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $inst]
    }
    set tile_output [$tile findITerm $scan_out_port]
    set link [$tile_output getNet]
    if {$link eq "NULL"} { error "scan chains: the tile of lane $lane has no net on $scan_out_port" }
    set ports [$link getBTerms]
    if {[llength $ports] != 1 || [llength [$link getITerms]] != 1} {
        error "scan chains: the $scan_out_port net of the tile of lane $lane drives [llength $ports] ports and\
            [expr {[llength [$link getITerms]] - 1}] cells, where one port alone was expected"
    }
    # The tile's output gets a net of its own: the netlist joins a net named like a port to that port, so
    # the port's old net, which took the port's name in synthesis, goes once the port has moved.
    set port [lindex $ports 0]
    $port disconnect
    $tile_output disconnect
    odb::dbNet_destroy $link
    set link [odb::dbNet_create $block tile_scan_out_$lane]
    $tile_output connect $link
    set ordered {}
    foreach item [lsort -integer -index 0 $flops] {
        set flop [lindex $item 1]
        lappend ordered $flop
        dict set own_chain $flop $lane
        incr stage_flops
    }
    $port connect [link_flops $link $ordered]
}
record_figure scan_lane_stage_flops $stage_flops

# The enable registers are stitched one after another, followed by a lockup latch on the early tap, since they
# take the shift clock about 220 ps before the spine's mean. Without the latch the next flop of the chain, on
# the spine's tree, would take the new bit in the same edge at FF.
set enable_registers [instances_matching $enable_register_pattern]
set enable_clock [[[lindex $enable_registers 0] findITerm CLK] getNet]
set enable_x 0
set enable_y 0
foreach register $enable_registers {
    dict set own_chain $register enable
    lassign [$register getLocation] x y
    incr enable_x $x
    incr enable_y $y
}
set enable_x [expr {$enable_x / [llength $enable_registers]}]
set enable_y [expr {$enable_y / [llength $enable_registers]}]
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch_cell] $lockup_latch_name]
lassign [[lindex $enable_registers end] getLocation] x y
$lockup setLocation [expr {$x + round(2.0 * $units)}] $y
$lockup setPlacementStatus PLACED
[$lockup findITerm CLK] connect $enable_clock
set enable_group [concat $enable_registers [list $lockup]]

set spine {}
set strip {}
foreach flop [scan_flops] {
    if {[dict exists $own_chain $flop]} continue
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

# The enable group goes in behind the chain's flop nearest the enable registers.
set nearest {}
foreach chain {first second} {
    set index 0
    foreach flop [set $chain] {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $enable_x) + abs($y - $enable_y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $chain $index] }
        incr index
    }
}
lassign $nearest distance chain index
set $chain [linsert [set $chain] [expr {$index + 1}] {*}$enable_group]
puts "scan chains: enable registers and lockup latch in the $chain spine chain after element $index"

proc link_chain {in_port out_port flops} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm $in_port]
    if {$in_term eq "NULL"} { error "scan chains: no port $in_port" }
    set link [$in_term getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block $in_port]
        $in_term connect $link
    }
    set link [link_flops $link $flops]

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
