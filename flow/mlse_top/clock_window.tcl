# The clock report's window on the boundary registers, as a stage of the top sees it with the tiles as
# macros, and threshold swaps of clock cells that bring it and the port registers' window in together.
#
# The clock report (make clock-report) times the block flat and keeps the registers at both ends of the top's
# paths into and out of the tiles within 5% of the period of their mean arrival at SS and at FF. The clock
# stage balances the tile clocks on placement parasitics, which read the long repeated tile clock paths up to
# 78 ps slower than routed, and the routed window missed by 17 ps at SS and 22 ps at FF (runs/top-clock-04).
# Here the same window is read on the extracted parasitics: each tile's boundary registers are the tile pin's
# arrival plus the tile's boundary insertion (flow/mlse_tile/boundary.tcl, written with the tile's views), and
# the top's are the registers at the far end of each path into and out of the tiles.

# {registers N low ps mean ps high ps} of the tile's boundary registers at one corner
proc tile_boundary {corner} {
    set file $::tile_view_dir/mlse_tile_$corner.boundary
    if {![file exists $file]} { error "clock window: no tile boundary figures at $file (make tile-boundary)" }
    set handle [open $file]
    set figures [string trim [read $handle]]
    close $handle
    foreach key {registers low mean high} {
        if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
            error "clock window: $file has no figure $key"
        }
    }
    return $figures
}

# {name pin}: the clock pins of the top's registers that start the worst path into each tile input pin, or end
# a path out of a tile
proc window_top_registers {} {
    set inputs {}
    set outputs {}
    dict for {lane tile} [tile_instances] {
        foreach iterm [$tile getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq $::tile_clock_pin} continue
            set pin [timer_pin $iterm]
            if {[$iterm isInputSignal]} { lappend inputs $pin } elseif {[$iterm isOutputSignal]} { lappend outputs $pin }
        }
    }
    set found {}
    foreach {option pins} [list -to $inputs -through $outputs] {
        foreach end [find_timing_paths $option $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [expr {$option eq "-to" ? [[[$end path] start_path] pin] : [$end pin]}]
            if {[$pin is_top_level_port]} continue
            set clock [get_pins -quiet [get_full_name [$pin instance]]/CLK]
            if {[llength $clock]} { dict set found [string map {\\ ""} [get_full_name $clock]] $clock }
        }
    }
    if {![dict size $found]} { error "clock window: no register of the top on a path into or out of a tile" }
    return $found
}

# a pin's clock arrival at one corner in ps, midway between early and late, as sign-off reads it
proc window_arrival {pin corner} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict size $found] != 1 || ![dict exists [lindex $found 1] $corner]} {
        error "clock window: no single $corner arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get [lindex $found 1] $corner]]
}

# {corner {early ps late ps mean ps first item last item excess ps}}: how far the earliest and the latest
# boundary register lie from their mean, which tile (lane N) or register they are, and the sum over every tile
# end and register of its distance beyond the aim (window_aim_ps)
proc window_figures {} {
    sta::worst_slack_cmd max
    set figures {}
    foreach corner {slow fast} {
        set tile [tile_boundary $corner]
        set count [dict get $tile registers]
        set sum 0.0
        set number 0
        set first {}
        set last {}
        set ends {}
        dict for {lane inst} [tile_instances] {
            set pin [window_arrival [get_pins [$inst getName]/$::tile_clock_pin] $corner]
            set sum [expr {$sum + $count * ($pin + [dict get $tile mean])}]
            incr number $count
            set low [expr {$pin + [dict get $tile low]}]
            set high [expr {$pin + [dict get $tile high]}]
            lappend ends $low $high
            if {![llength $first] || $low < [lindex $first 0]} { set first [list $low "lane $lane"] }
            if {![llength $last] || $high > [lindex $last 0]} { set last [list $high "lane $lane"] }
        }
        dict for {name pin} $::window_registers {
            set time [window_arrival $pin $corner]
            set sum [expr {$sum + $time}]
            incr number
            lappend ends $time
            if {$time < [lindex $first 0]} { set first [list $time $name] }
            if {$time > [lindex $last 0]} { set last [list $time $name] }
        }
        set mean [expr {$sum / $number}]
        set excess 0.0
        foreach time $ends {
            set excess [expr {$excess + max(0.0, abs($time - $mean) - $::window_aim_ps)}]
        }
        dict set figures $corner [list early [expr {$mean - [lindex $first 0]}] late [expr {[lindex $last 0] - $mean}] \
            mean $mean first [lindex $first 1] last [lindex $last 1] excess $excess]
    }
    return $figures
}

# The worst of the boundary window and the port registers' offsets, as {ps item direction other excess}: the
# item that sets it (a tile as "lane N", or a register's clock pin), whether it must come later (slower) or
# sooner (faster), the item at the window's other end, which moves the mean the same way when it goes the other
# way, and the sum of every distance beyond the aim in both windows, which tells apart two states with the
# same worst item.
proc clock_window_worst {} {
    set worst {0.0 "" "" ""}
    set excess 0.0
    dict for {corner figures} [window_figures] {
        set excess [expr {$excess + [dict get $figures excess]}]
        if {[dict get $figures early] > [lindex $worst 0]} {
            set worst [list [dict get $figures early] [dict get $figures first] slower [dict get $figures last]]
        }
        if {[dict get $figures late] > [lindex $worst 0]} {
            set worst [list [dict get $figures late] [dict get $figures last] faster [dict get $figures first]]
        }
    }
    dict for {name corners} [port_offsets] {
        dict for {corner offset} $corners {
            set excess [expr {$excess + max(0.0, abs($offset) - $::window_aim_ps)}]
            if {abs($offset) > [lindex $worst 0]} {
                set worst [list [expr {abs($offset)}] $name [expr {$offset > 0 ? "faster" : "slower"}] ""]
            }
        }
    }
    return [concat $worst $excess]
}

proc report_clock_window {prefix} {
    dict for {corner figures} [window_figures] {
        record_figure ${prefix}window_${corner}_early_ps [format %.1f [dict get $figures early]]
        record_figure ${prefix}window_${corner}_late_ps [format %.1f [dict get $figures late]]
        puts [format "clock window: %s %s, %.1f ps before the mean %.1f ps (%s), %.1f after (%s)" $prefix $corner \
            [dict get $figures early] [dict get $figures mean] [dict get $figures first] [dict get $figures late] \
            [dict get $figures last]]
    }
    record_figure ${prefix}port_offset_ps [format %.1f [worst_offset [port_offsets]]]
}

# The cells of a tile's or a register's clock path, nearest first
proc window_path_cells {item} {
    if {[regexp {^lane (\d+)$} $item -> lane]} {
        set iterm [[dict get [tile_instances] $lane] findITerm $::tile_clock_pin]
    } else {
        set iterm [sta::sta_to_db_pin [get_pins $item]]
    }
    return [clock_path_cells $iterm]
}

# the nearest cell of an item's clock path that can still go a flavour slower or faster, or ""
proc window_cell_to_swap {item direction tried} {
    if {$item eq ""} { return "" }
    foreach inst [window_path_cells $item] {
        if {[dict exists $tried "[$inst getName] $direction"] || [[$inst getMaster] isBlock]} continue
        set flavour [kit_flavour_of [[$inst getMaster] getName]]
        if {![dict exists [dict get $::window_flavour_change $direction] $flavour]} continue
        if {[flavour_master [[$inst getMaster] getName] [dict get $::window_flavour_change $direction $flavour]] eq ""} continue
        return $inst
    }
    return ""
}
set window_flavour_change {faster {R L L SL} slower {SL L L R}}

# Threshold swaps on the clock paths, which leave every wire as routed: while the worse of the boundary window
# and the port registers' window is over the aim, the item that sets it has the nearest cell of its clock path
# that can go a flavour slower (the item is early) or faster (late) swapped. The swap stays if the worse figure
# gets smaller, or stays the same while the sum of distances beyond the aim gets smaller (two tiles at the same
# end take a swap each); otherwise it goes back and the cell is not tried again in that direction. When no cell
# of the item's path is left, the item at the window's other end goes the other way, which moves the mean
# towards the first. Clock gates keep their flavour (kit_fixed_vt). Returns the number of swaps kept.
proc clock_window_swaps {{tries 300}} {
    set tried {}
    set kept 0
    set worst [clock_window_worst]
    for {set try 0} {$try < $tries && [lindex $worst 0] > $::window_aim_ps} {incr try} {
        lassign $worst before item direction other excess
        set chosen [window_cell_to_swap $item $direction $tried]
        if {$chosen eq ""} {
            set item $other
            set direction [expr {$direction eq "faster" ? "slower" : "faster"}]
            set chosen [window_cell_to_swap $item $direction $tried]
        }
        if {$chosen eq ""} {
            puts [format "clock window: %.1f ps, no cell left to swap at either end" $before]
            break
        }
        set old [[$chosen getMaster] getName]
        release_touch $chosen
        swap_flavour [get_cells [$chosen getName]] [dict get $::window_flavour_change $direction [kit_flavour_of $old]]
        set next [clock_window_worst]
        if {!([lindex $next 0] < $before - 0.05 || ([lindex $next 0] < $before + 0.05 && [lindex $next 4] < $excess - 0.1))} {
            swap_master [get_cells [$chosen getName]] $old
            dict set tried "[$chosen getName] $direction" 1
            continue
        }
        puts [format "clock window: %s %s to %s for %s, worst %.1f to %.1f ps (%s)" [$chosen getName] $old \
            [[$chosen getMaster] getName] $item $before [lindex $next 0] [lindex $next 1]]
        set worst $next
        incr kept
    }
    return $kept
}

# the worst distance of the named boundary registers from the window's mean, over both corners, in ps
proc window_offset {names} {
    set figures [window_figures]
    set worst 0.0
    foreach corner {slow fast} {
        set mean [dict get $figures $corner mean]
        foreach name $names {
            set worst [expr {max($worst, abs([window_arrival [dict get $::window_registers $name] $corner] - $mean))}]
        }
    }
    return $worst
}

# Delay stages ahead of each bank row's root buffer, placed at its input, while they bring the row's boundary
# registers nearer the window's mean; the last stage that does not goes again. The clock stage leads the rows by
# bank_row_lead_ps on placement parasitics, and routed they came 60 to 70 ps before the mean at both corners,
# more than threshold swaps can take back. Returns the number of stages kept.
proc window_bank_stages {cell {limit 6}} {
    set block [ord::get_db_block]
    set stages 0
    for {set row 0} {$row < $::tile_rows} {incr row} {
        set root [$block findInst clock_bank_root_$row]
        if {$root eq "NULL"} { error "clock window: no clock_bank_root_$row" }
        set names {}
        dict for {name pin} $::window_registers {
            if {$root in [clock_path_cells [sta::sta_to_db_pin $pin]]} { lappend names $name }
        }
        if {![llength $names]} { error "clock window: no boundary register behind clock_bank_root_$row" }
        set before [window_offset $names]
        record_figure window_bank_${row}_offset_before_ps [format %.1f $before]
        set head $root
        for {set stage 0} {$stage < $limit} {incr stage} {
            release_touch $head
            set input [$head findITerm A]
            lassign [pin_location_um $input] x y
            set name clock_bank_window_${row}_$stage
            insert_buffer -net [[$input getNet] getName] -load_pins [get_pins [$head getName]/A] -buffer_cell $cell \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net
            set added ""
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set added [$iterm getInst] }
            }
            if {$added eq "" || $added eq $head} { error "clock window: no stage ahead of [$head getName] after the insertion" }
            set after [window_offset $names]
            if {$after >= $before} {
                remove_stage $added
                break
            }
            set before $after
            set head $added
            lappend ::window_new_cells [$added getName]
            incr stages
        }
        record_figure window_bank_${row}_offset_after_ps [format %.1f $before]
    }
    return $stages
}
set window_new_cells {}

# The bank stages go in ahead of the ECO round, so that the data paths are repaired against the clocks they
# leave, and the round's record forgets them and their nets after it starts: the round then legalises them
# and routes their nets as its own.
proc window_cells_to_round {} {
    set block [ord::get_db_block]
    foreach name $::window_new_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "clock window: stage $name is gone" }
        dict unset ::eco_masters $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict unset ::eco_nets [$net getName] }
        }
    }
    return [llength $::window_new_cells]
}
