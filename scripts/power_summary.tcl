# Idle and full-load power of the tiles, the top and the block from the costed runs, with the verdict

set idle_dir $::env(POWER_IDLE_DIR)
set workload_dir $::env(POWER_WORKLOAD_DIR)
set tiles $::env(POWER_TILES)
set limit_pct $::env(POWER_LIMIT_PCT)
set min_annotated_pct $::env(POWER_MIN_ANNOTATED_PCT)

set failures {}

proc fail {reason} {
    lappend ::failures $reason
}

proc read_lines {path} {
    if {![file readable $path]} {
        fail "$path is missing"
        return {}
    }
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

# levels
set levels {}
foreach line [read_lines $::env(POWER_LEVELS)] {
    switch -- [lindex $line 0] {
        missing {
            fail "[lindex $line 1]: [lindex $line 2] is missing, so the top and the block are not measured"
        }
        level {
            set level [lindex $line 1]
            set figures [dict create {*}[lrange $line 2 end]]
            lappend levels $level
            set database($level) [dict get $figures database]
            set parasitics($level) [dict get $figures parasitics]
            if {$parasitics($level) ne "extracted"} {
                fail "$level: $database($level) is not routed (parasitics $parasitics($level)), so its figures are estimates"
            }
        }
        default { fail "unknown line in $::env(POWER_LEVELS): $line" }
    }
}
if {"mlse_tile" ni $levels} {
    fail "mlse_tile: no netlist"
}
set has_top [expr {"mlse_top" in $levels}]

# runs
set activities {}
for {set tile 0} {$tile < $tiles} {incr tile} {
    lappend activities tile_$tile
}
if {$has_top} {
    lappend activities top
}
foreach run {idle workload} {
    set dir [set ${run}_dir]
    set window($run) {? ?}
    set compared($run) {}
    foreach line [read_lines $dir/status] {
        switch -- [lindex $line 0] {
            window { set window($run) [lrange $line 1 2] }
            check {
                lassign $line - name verdict
                if {$verdict ne "PASS"} {
                    fail "$run: $name: [lrange $line 3 end]"
                } elseif {$name eq "top"} {
                    set bench($run) "passed the testbench"
                } elseif {[regexp {(\d+) cycles compared} $line -> cycles]} {
                    lappend compared($run) $cycles
                }
            }
            default { fail "$run: [join $line]" }
        }
    }

    set results [list $dir/tile.results]
    if {$has_top} {
        lappend results $dir/top.results
    }
    foreach file $results {
        foreach line [read_lines $file] {
            switch -- [lindex $line 0] {
                level - clock_cells - macros {}
                missing { fail "$run: activity [lindex $line 1] is missing ([lindex $line 2])" }
                annotated {
                    lassign $line - name annotated pins
                    set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
                    set annotated_pct($run,$name) $share
                    if {$share < $min_annotated_pct} {
                        fail "$run: $name: [format %.1f $share]% of its pins annotated, below $min_annotated_pct%"
                    }
                }
                power {
                    lassign $line - name group internal switching leakage
                    set power($run,$name,$group) [list $internal $switching $leakage]
                }
                default { fail "unknown line in $file: [join $line]" }
            }
        }
    }
    foreach name $activities {
        foreach group {clock sequential combinational} {
            if {![info exists power($run,$name,$group)]} {
                fail "$run: no $group power for $name"
                set power($run,$name,$group) {0 0 0}
            }
        }
    }
}

# Figures in mW: clock tree, registers, other logic, leakage of all, total.
proc figures {run name} {
    set leakage 0.0
    set result {}
    foreach group {clock sequential combinational} {
        lassign $::power($run,$name,$group) internal switching group_leakage
        lappend result [expr {1e3 * ($internal + $switching)}]
        set leakage [expr {$leakage + 1e3 * $group_leakage}]
    }
    lappend result $leakage [expr {[tcl::mathop::+ {*}$result] + $leakage}]
    return $result
}

proc add {a b} {
    set sum {}
    foreach x $a y $b { lappend sum [expr {$x + $y}] }
    return $sum
}

foreach run {idle workload} {
    set part($run,tiles) {0 0 0 0 0}
    for {set tile 0} {$tile < $tiles} {incr tile} {
        set part($run,tile_$tile) [figures $run tile_$tile]
        set part($run,tiles) [add $part($run,tiles) $part($run,tile_$tile)]
    }
    if {$has_top} {
        set part($run,top) [figures $run top]
        set part($run,block) [add $part($run,tiles) $part($run,top)]
    }
}

# The limit is the block's. The tiles are held to it as well, since they carry most of the full load and a
# tile clock that keeps running at idle shows there before the top is routed.
proc ratio {name} {
    set idle [lindex $::part(idle,$name) 4]
    set full [lindex $::part(workload,$name) 4]
    if {$full <= 0} {
        fail "$name: no full-load power"
        return ?
    }
    set ratio [expr {100.0 * $idle / $full}]
    if {$ratio > $::limit_pct} {
        fail "$name: ratio [format %.2f $ratio]% is above the limit of $::limit_pct%"
    }
    return [format %.2f $ratio]
}
set ratio(tiles) [ratio tiles]
set ratio(block) [expr {$has_top ? [ratio block] : "?"}]
if {$has_top} {
    set full [lindex $part(workload,top) 4]
    set ratio(top) [expr {$full > 0 ? [format %.2f [expr {100.0 * [lindex $part(idle,top) 4] / $full}]] : "?"}]
}

# report
set lines {}
lappend lines "Idle power against full load, standard cells at the typical corner (0.7 V, 25 C)" ""
foreach level {mlse_tile mlse_top} {
    if {$level in $levels} {
        lappend lines [format "%-10s %s, parasitics %s" $level $database($level) $parasitics($level)]
    } else {
        lappend lines [format "%-10s not measured" $level]
    }
}
foreach run {idle workload} {
    lassign $window($run) start length
    set end [expr {[string is integer -strict $start] && [string is integer -strict $length] ? $start + $length - 1 : "?"}]
    set counts [lsort -integer -unique $compared($run)]
    lappend lines [format "%-10s cycles %s to %s dumped, tile netlist outputs equal to the RTL's in %s cycles%s" \
        $run $start $end [expr {[llength $counts] ? [join $counts ", "] : "no"}] \
        [expr {[info exists bench($run)] ? ", top netlist $bench($run)" : ""}]]
}
lappend lines "" [format "%-20s %10s %10s %10s %10s %10s" mW "clock tree" registers logic leakage total]
foreach run {idle workload} {
    foreach name {tiles top block} label [list "$tiles tiles" top block] {
        if {[info exists part($run,$name)]} {
            lappend lines [format "%-20s %10.3f %10.3f %10.3f %10.3f %10.3f" "$run, $label" {*}$part($run,$name)]
        }
    }
}
lappend lines "" [format "%-8s %10s %10s %10s %12s %12s" tile "idle mW" "full mW" "ratio %" "idle pins" "full pins"]
for {set tile 0} {$tile < $tiles} {incr tile} {
    set shares {}
    foreach run {idle workload} {
        lappend shares [expr {[info exists annotated_pct($run,tile_$tile)] ? \
            [format %.1f%% $annotated_pct($run,tile_$tile)] : "?"}]
    }
    set idle [lindex $part(idle,tile_$tile) 4]
    set full [lindex $part(workload,tile_$tile) 4]
    lappend lines [format "%-8s %10.3f %10.3f %10s %12s %12s" $tile $idle $full \
        [expr {$full > 0 ? [format %.2f [expr {100.0 * $idle / $full}]] : "?"}] {*}$shares]
}
if {$has_top} {
    set shares {}
    foreach run {idle workload} {
        lappend shares [expr {[info exists annotated_pct($run,top)] ? [format %.1f%% $annotated_pct($run,top)] : "?"}]
    }
    lappend lines [format "%-8s %10.3f %10.3f %10s %12s %12s" top [lindex $part(idle,top) 4] \
        [lindex $part(workload,top) 4] $ratio(top) {*}$shares]
}
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary [format "idle-power: %s limit %s%%, tiles %.3f / %.3f mW = %s%%" $verdict $limit_pct \
    [lindex $part(idle,tiles) 4] [lindex $part(workload,tiles) 4] $ratio(tiles)]
if {$has_top} {
    append summary [format ", block %.3f / %.3f mW = %s%%" [lindex $part(idle,block) 4] \
        [lindex $part(workload,block) 4] $ratio(block)]
} else {
    append summary ", block not measured"
}
lappend lines $summary

set handle [open $::env(POWER_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
