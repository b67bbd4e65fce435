# Register clock arrival, skew and the root gates' enable checks, one corner a session

source scripts/flat_design.tcl

# arrival figures of a set of register clock pins, in ps: count, min, mean, max and skew (max - min)
proc arrival_figures {name pins} {
    set times {}
    foreach pin $pins {
        set time [register_arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
        fail "arrival: no clocked register in set $name"
        return {}
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    record $name registers [llength $times] min [format %.1f $low] mean [format %.1f $mean] \
        max [format %.1f $high] skew [format %.1f [expr {$high - $low}]]
    return $times
}

proc clock_pins {instances} {
    set pins {}
    foreach inst $instances {
        foreach pin [get_pins -quiet [get_full_name $inst]/CLK] { lappend pins $pin }
    }
    return $pins
}

if {$scope ne "flat"} {
    arrival_figures tile_registers [all_registers -clock_pins]
    finish
}

# the top's own registers
set spine_registers [dict get $registers top]
arrival_figures spine_registers [clock_pins $spine_registers]

# Registers on the boundary paths: the two ends of the worst path into every tile register that the top
# reaches, and out of every tile register that reaches the top.
set tile_registers [concat {*}[lmap tile $tiles { dict get $registers $tile }]]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne $clock_port} { lappend inputs $port }
}
set top_side {}
set tile_side {}
foreach {from to} [list [concat $spine_registers $inputs] $tile_registers $tile_registers \
        [concat $spine_registers [all_outputs]]] {
    foreach end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1] {
        foreach pin [list [[[$end path] start_path] pin] [$end pin]] {
            if {[$pin is_top_level_port]} continue
            set clock [get_pins -quiet [get_full_name [$pin instance]]/CLK]
            if {![llength $clock]} continue
            if {[place_of [get_full_name $pin]] eq "top"} {
                dict set top_side [get_full_name $clock] $clock
            } else {
                dict set tile_side [get_full_name $clock] $clock
            }
        }
    }
}
set top_times [arrival_figures boundary_spine_registers [dict values $top_side]]
set tile_times [arrival_figures boundary_tile_registers [dict values $tile_side]]

# The specification keeps the registers on both sides of a boundary within 5% of the period or 30 ps of
# their mean arrival, whichever is wider.
set period [get_property [get_clocks clk] period]
set window [expr {max(0.05 * $period, 30.0)}]
set both [concat $top_times $tile_times]
if {[llength $both]} {
    set mean [expr {[tcl::mathop::+ {*}$both] / [llength $both]}]
    set early [expr {$mean - [tcl::mathfunc::min {*}$both]}]
    set late [expr {[tcl::mathfunc::max {*}$both] - $mean}]
    record boundary_window_ps [format %.1f $window] mean [format %.1f $mean] earliest [format %.1f -$early] \
        latest [format %.1f $late]
    if {max($early, $late) > $window} {
        fail [format "window: boundary registers from %.1f to +%.1f ps of their mean %.1f ps, limit %.1f ps" \
            -$early $late $mean $window]
    }
}

# root gates: the clock gate in each tile's clock path, which must be a different one for every tile
set gates {}
foreach tile $tiles {
    set found {}
    foreach inst [get_fanin -to [get_pins $tile/$tile_clock_pin] -flat -only_cells] {
        set cell [$inst liberty_cell]
        if {$cell ne "NULL" && [string match ICG* [get_name $cell]]} { lappend found [get_full_name $inst] }
    }
    if {[llength $found] != 1} {
        fail "gating: the clock of $tile passes [llength $found] clock gates, one expected"
        continue
    }
    dict set gates $tile [lindex $found 0]
}
set distinct [llength [lsort -unique [dict values $gates]]]
record root_gates $distinct
if {$distinct != [dict size $gates]} {
    fail "gating: [dict size $gates] tiles share $distinct root gates"
}

# enable checks of every root gate: setup at SS, hold at both corners
set sides [expr {$corner eq "SS" ? {max setup min hold} : {min hold}}]
foreach {side check} $sides {
    set worst ""
    dict for {tile gate} $gates {
        set ends [find_timing_paths -to [get_pins $gate/ENA] -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            fail "gating: no timed $check path to $gate/ENA"
            continue
        }
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        record gate_$check $tile $gate [format %.1f $slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $gate] }
    }
    if {$worst ne ""} {
        record gating_${check}_worst_ps [format %.1f [lindex $worst 0]] at [lindex $worst 1]
        if {[lindex $worst 0] < 0} {
            fail [format "gating: %s slack %.1f ps at %s/ENA" $check [lindex $worst 0] [lindex $worst 1]]
        }
    }
}
finish
