# Threshold swaps on the routed database

# A cell of the kit has the same footprint and pins in every Vt flavour, so a swap leaves every wire as
# routed and the parasitics of the final stage stay valid.
proc flavour_master {cell flavour} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $cell -> base old]} { return "" }
    set name ${base}_ASAP7_75t_$flavour
    foreach pattern [concat $::kit_dont_use $::kit_fixed_vt] {
        if {[string match $pattern $name]} { return "" }
    }
    if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
    return $name
}

# instances that drive a net along the data part of the path, as timer objects. The path's pins run from
# the end point back to the clock source, so the list stops at the start point.
proc path_instances {path_end} {
    set found {}
    set start [get_full_name [get_property $path_end startpoint]]
    foreach pin [[$path_end path] pins] {
        if {[get_full_name $pin] eq $start} break
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set inst [$pin instance]
        if {$inst ni $found} { lappend found $inst }
    }
    return $found
}

proc master_of {inst} {
    return [[[sta::sta_to_db_inst $inst] getMaster] getName]
}

proc swap_master {inst master} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

proc swap_flavour {inst flavour} {
    set cell [master_of $inst]
    set master [flavour_master $cell $flavour]
    if {$master eq "" || $master eq $cell} { return 0 }
    swap_master $inst $master
    return 1
}

# Setup: every cell on a path under the margin goes one flavour faster (R to L, L to SL), worst paths first.
# A swap that breaks hold at the fast corner beyond the hold margin is taken back. The swaps stop at the
# level's SLVT aim.
proc eco_setup_swaps {setup_margin hold_margin {rounds 12} {paths 3000}} {
    set faster {R L L SL}
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        if {[slvt_percent] >= 100.0 * [expr {[info exists ::slvt_aim] ? $::slvt_aim : 0.20}]} {
            puts "eco: SLVT share [slvt_percent]% is at the aim, no more swaps"
            break
        }
        set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $paths -endpoint_path_count 1 \
            -slack_max $setup_margin -sort_by_slack]
        if {![llength $ends]} break
        set changed {}
        foreach end $ends {
            foreach inst [path_instances $end] {
                if {[dict exists $changed $inst]} continue
                set cell [master_of $inst]
                set flavour [kit_flavour_of $cell]
                if {![dict exists $faster $flavour]} continue
                if {[swap_flavour $inst [dict get $faster $flavour]]} { dict set changed $inst $cell }
            }
        }
        if {![dict size $changed]} break
        # hold check of the swapped cells
        set undone 0
        foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $hold_margin] {
            foreach inst [path_instances $end] {
                if {![dict exists $changed $inst]} continue
                swap_master $inst [dict get $changed $inst]
                dict unset changed $inst
                incr undone
            }
        }
        incr swapped [dict size $changed]
        puts [format "eco: round %d, %d paths under %.1f ps, %d cells swapped faster, %d taken back for hold" \
            $round [llength $ends] $setup_margin [dict size $changed] $undone]
        if {![dict size $changed]} break
    }
    return $swapped
}

# Hold: cells on a path under the hold margin go one flavour slower (SL to L, L to R) where the setup slack
# through them stays above the setup margin.
proc eco_hold_swaps {setup_margin hold_margin {rounds 6} {paths 2000}} {
    set slower {SL L L R}
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -scenes fast -group_path_count $paths -endpoint_path_count 1 \
            -slack_max $hold_margin -sort_by_slack]
        if {![llength $ends]} break
        set changed {}
        foreach end $ends {
            foreach inst [path_instances $end] {
                if {[dict exists $changed $inst]} continue
                set cell [master_of $inst]
                set flavour [kit_flavour_of $cell]
                if {![dict exists $slower $flavour]} continue
                if {[swap_flavour $inst [dict get $slower $flavour]]} { dict set changed $inst $cell }
            }
        }
        set undone 0
        foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $setup_margin] {
            foreach inst [path_instances $end] {
                if {![dict exists $changed $inst]} continue
                swap_master $inst [dict get $changed $inst]
                dict unset changed $inst
                incr undone
            }
        }
        incr swapped [dict size $changed]
        puts [format "eco: round %d, %d hold paths under %.1f ps, %d cells swapped slower, %d taken back for setup" \
            $round [llength $ends] $hold_margin [dict size $changed] $undone]
        if {![dict size $changed]} break
    }
    return $swapped
}

proc slvt_percent {} {
    lassign [slvt_share] slvt total
    return [format %.2f [expr {100.0 * $slvt / $total}]]
}

# The pins over their slew limit at any corner, from the timer's violator report, as {pin net} pairs.
proc slew_violations {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> name]} continue
        set pins [get_pins -quiet $name]
        if {![llength $pins]} { error "eco: slew report names $name, which is no pin" }
        lappend found $name [get_full_name [get_nets -of_objects $pins]]
    }
    return $found
}

# Transition: the driver of each net with a pin over its slew limit goes one flavour faster.
proc eco_slew_swaps {} {
    set faster {R L L SL}
    set changed {}
    foreach {pin net} [slew_violations] {
        foreach driver [get_pins -of_objects [get_nets $net] -filter "direction==output"] {
            set inst [$driver instance]
            if {[dict exists $changed $inst]} continue
            set flavour [kit_flavour_of [master_of $inst]]
            if {![dict exists $faster $flavour]} continue
            if {[swap_flavour $inst [dict get $faster $flavour]]} { dict set changed $inst 1 }
        }
    }
    puts "eco: [dict size $changed] drivers of nets over their slew limit swapped faster"
    return [dict size $changed]
}
