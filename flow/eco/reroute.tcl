# Placement-and-route ECO on a routed database: new buffers where routed wires break a slew or hold limit,
# legalised with every other cell held in place, and an incremental route of the nets they touch.
#
# A round: eco_route_begin, the edits, eco_route_end. The edits are timed on the parasitics read before them;
# the new nets have none until the round's extraction.

proc pin_location_um {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc timer_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A point in um moved out of any macro to the nearest of its edges, a few microns clear, since a split buffer
# half way along a net across a tile has no row to stand in (DPL-0036 on five such buffers at the top,
# runs/top-route-03).
proc placeable_point {x y {clear_um 3.0}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {double([$box xMin]) / $units - $clear_um}]
        set y0 [expr {double([$box yMin]) / $units - $clear_um}]
        set x1 [expr {double([$box xMax]) / $units + $clear_um}]
        set y1 [expr {double([$box yMax]) / $units + $clear_um}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# A net over its slew limit is split: its loads are halved along the axis of their larger spread, and the half
# farther from the driver goes behind a new buffer at that half's centre, or half way to it where that half is
# one or two loads, whose wire is mostly the run from the driver. The driver then sees the near half and one
# buffer pin, and each wire is about half as long.
proc eco_split_net {net_name cell name} {
    set block [ord::get_db_block]
    set net [sta::sta_to_db_net [get_nets $net_name]]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[pin_location_um $iterm]]
        }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
        puts "eco: net $net_name has no cell driver, not split"
        return 0
    }
    lassign [pin_location_um $driver] dx dy
    if {[llength $loads] == 1} {
        lassign [lindex $loads 0] iterm x y
        set far [list $iterm]
    } else {
        set xs [lmap load $loads { lindex $load 1 }]
        set ys [lmap load $loads { lindex $load 2 }]
        set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
        set sorted [lsort -real -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        set best -1.0
        foreach group $groups {
            set cx [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
            set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
            if {$distance > $best} {
                set best $distance
                set far [lmap load $group { lindex $load 0 }]
                set x $cx
                set y $cy
            }
        }
    }
    if {[llength $far] <= 2} {
        set x [expr {($dx + $x) / 2.0}]
        set y [expr {($dy + $y) / 2.0}]
    }
    lassign [placeable_point $x $y] x y
    set pins [lmap iterm $far { timer_pin $iterm }]
    # The buffer is placed by odb and legalised by the next detailed placement: insert_buffer's own -location
    # legalises at once, and that stopped with a floating-point exception in a block without macros
    # (dpl::Opendp::pointOffMacro, on the tile).
    insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins -buffer_name $name -net_name ${name}_net
    set buffer ""
    foreach iterm [[[lindex $far 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { error "eco: no buffer drives the far loads of $net_name after the split" }
    set units [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s split, %d of %d loads behind %s at (%.1f, %.1f)" $net_name [llength $far] \
        [llength $loads] $name $x $y]
    return 1
}

# Every net with a pin over its slew limit is split once.
proc eco_slew_splits {cell {prefix eco_slew}} {
    set nets {}
    foreach {pin net} [slew_violations] {
        if {$net ni $nets} { lappend nets $net }
    }
    set split 0
    foreach net $nets {
        incr split [eco_split_net $net $cell ${prefix}_$split]
    }
    return $split
}

# Ahead of a detailed route: every signal net with a pin over the given slew (ps) on the present parasitics is
# split once. The kit's limit is 320 ps, and the limit set here for the search is put back to it. On the
# tile, the nets that broke the limit once routed read 5 to 49% faster on their global route (runs/tile-route-05),
# so the search limit lies that far below the kit's. Clock nets are the tree's and are left alone.
set kit_max_transition_ps 320
proc pre_route_splits {limit cell {prefix pre_split}} {
    set_max_transition $limit [current_design]
    set nets {}
    foreach {pin net} [slew_violations] {
        if {$net in $nets} continue
        if {[[sta::sta_to_db_net [get_nets $net]] getSigType] eq "CLOCK"} continue
        lappend nets $net
    }
    set_max_transition $::kit_max_transition_ps [current_design]
    set split 0
    foreach net $nets {
        incr split [eco_split_net $net $cell ${prefix}_$split]
    }
    puts "eco: [llength $nets] nets over $limit ps, $split split"
    return $split
}

# Hold: each endpoint under the hold margin at the fast corner whose setup slack at the slow corner exceeds
# the setup margin gets a buffer ahead of it, beside it; rounds repeat while endpoints remain.
proc eco_hold_buffers {hold_margin setup_margin cell {rounds 3} {prefix eco_hold}} {
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        # The endpoints are named before the first insertion, which leaves the timer's path ends invalid.
        set names {}
        foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $hold_margin -sort_by_slack] {
            set pin [get_property $end endpoint]
            if {[$pin is_top_level_port]} {
                lappend names ""
            } else {
                lappend names [get_full_name $pin]
            }
        }
        set this_round 0
        set skipped 0
        foreach name $names {
            if {$name eq ""} { incr skipped; continue }
            set pin [get_pins $name]
            set setup [get_property $pin slack_max]
            if {$setup < $setup_margin} { incr skipped; continue }
            set iterm [sta::sta_to_db_pin $pin]
            lassign [pin_location_um $iterm] x y
            set name ${prefix}_$added
            insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net
            incr added
            incr this_round
        }
        puts "eco: hold round $round, [llength $names] endpoints under $hold_margin ps, $this_round buffered,\
            $skipped left for setup or at a port"
        if {!$this_round} break
    }
    return $added
}

# The round's start: the global route's guides loaded for incremental change, and a record of every net and
# cell, so that only what the edits touch moves and is routed again. Fill stays where it is: with all of it
# taken out and put back, the new decaps' M1 met the routed wires around them, and 402 to 462 markers stayed
# through the router's first iterations (runs/tile-eco-01).
proc eco_route_begin {} {
    set ::eco_masters [instance_masters]
    set ::eco_nets [net_signatures]
    global_route -start_incremental
}

# Fill and decaps within a few microns of each new cell come out, so that it can be legalised nearby.
proc clear_fill_around {insts {half_width_um 6.0} {half_height_um 1.5}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set dx [expr {round($half_width_um * $units)}]
    set dy [expr {round($half_height_um * $units)}]
    set boxes {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend boxes [list [expr {$x - $dx}] [expr {$y - $dy}] [expr {$x + $dx}] [expr {$y + $dy}]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

# The round's end: fill cleared around the new cells, which are legalised with a site's gap on each side while
# the others are locked, the wires of every changed net removed, the global route finished, the gaps filled
# before the router, and the changed nets routed again. Returns the router's marker count.
#
# The first tile round stopped four minutes into detailed routing with DRT-1231 on an untouched scan-enable
# pin (u_bank_copy.cross_terms[652]_reg/SE), as a routed block's ECO can: the gap keeps a new cell from
# taking a neighbour's pin access, and a pin that still has no access point has its net's wires removed and
# the router runs again, a few times at most. Only that pin's net loses its wires: with every net of the
# cell, the tile's bank-copy clock trunk went too, and 115 spacing markers against the rails stayed through
# 64 iterations (runs/tile-eco-01).
proc eco_route_end {fill_cells drc_report {attempts 4}} {
    set new {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_masters $name] || [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
            lappend new $inst
        }
    }
    record_figure eco_new_cells [llength $new]
    record_figure eco_fill_removed [clear_fill_around $new]
    if {[llength $new]} {
        set_placement_padding -instances [get_cells [lmap inst $new { $inst getName }]] -left 1 -right 1
    }
    set locked [lock_instances $::eco_masters]
    detailed_placement
    unlock_instances $locked
    if {[llength $new]} {
        set_placement_padding -instances [get_cells [lmap inst $new { $inst getName }]] -left 0 -right 0
    }
    check_placement -verbose
    set changed [changed_nets $::eco_nets]
    record_figure eco_route_nets [llength $changed]
    destroy_wires $changed
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion
    record_figure eco_route_overflow [overflow_of [utl::teeStringEnd]]
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    set cleared {}
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt >= $attempts || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
            error "eco: detailed route failed ($message) after clearing {$cleared}"
        }
        set slash [string last / $pin_name]
        set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco: the router names pin $pin_name of no instance" }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: the router names pin $pin_name, which is on no net" }
        destroy_wires [list [[$iterm getNet] getName]]
        lappend cleared $pin_name
        puts "eco: no access point on $pin_name, wires of [[$iterm getNet] getName] removed, route again"
    }
    record_figure eco_access_retries [llength $cleared]
    # After a retry the router held its markers through every later iteration (843 and 835 in the top's
    # rounds of runs/top-views-01 and -02, metal spacing on M1 and M2 beside untouched clock nets). On the
    # ECO database of runs/top-views-02, the wires of every net that a marker names (282 nets, 216 with
    # wires) removed and those nets routed again took the markers from 835 to 0 in four iterations, in a
    # session of its own. So the round does that once when markers are left.
    set markers [route_markers $drc_report]
    record_figure eco_route_markers_first $markers
    if {$markers} {
        set nets [marker_nets $drc_report]
        global_route -start_incremental
        record_figure eco_marker_nets_rerouted [destroy_wires $nets]
        global_route -end_incremental -allow_congestion
        global_connect
        detailed_route -output_drc $drc_report -verbose 1
        set markers [route_markers $drc_report]
    }
    return $markers
}

# the signal nets that the router's markers name, from its report
proc marker_nets {report} {
    if {![file exists $report]} { error "no router report $report" }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} { dict set nets $name 1 }
        }
    }
    return [dict keys $nets]
}

# Fill of every flavour for the gaps that the round leaves, so that each gap takes its neighbours' threshold
# voltage. No decaps: the gaps lie among routed wires, and a decap's M1 can meet them.
proc eco_fill_cells {} {
    set cells {}
    foreach flavour {L R SL} {
        foreach base {FILLER FILLERxp5} {
            lappend cells ${base}_ASAP7_75t_$flavour
        }
    }
    return $cells
}
