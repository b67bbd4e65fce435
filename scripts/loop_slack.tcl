# Worst setup slack at SS into each add-compare-select loop stage of the routed tile, on extracted wires

source flow/lib/kit.tcl
source flow/eco/eco.tcl
source flow/mlse_tile/setup.tcl
set_thread_count $::env(THREADS)

set database $::env(LOOP_DB)
set result_file $::env(LOOP_RESULT)
set path_file [file rootname $result_file].paths.txt
file mkdir [file dirname $result_file]
file delete -force $path_file
set result [open $result_file w]
set failures 0
proc record {name args} {
    puts $::result "$name [join $args]"
    flush $::result
    puts "loop-slack: $name [join $args]"
}
proc fail {message} {
    incr ::failures
    record FAIL $message
}
proc finish {} {
    record end
    close $::result
    exit [expr {$::failures ? 1 : 0}]
}

if {![file exists $database]} {
    fail "no database $database"
    finish
}
source $kit_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach flavour {L SL R} {
    foreach file [kit_liberty SS $flavour] {
        read_liberty $file
    }
}
read_db $database
record database [file normalize $database]

# Constraints of mode func as sign-off reads them, with the built tree. A warning stops the check.
set ::clock_tree_built 1
set sdc_files constraints/mlse_tile/func.sdc
if {[info exists ::env(LOOP_EXTRA_SDC)] && $::env(LOOP_EXTRA_SDC) ne ""} { lappend sdc_files {*}$::env(LOOP_EXTRA_SDC) }
rename ::sta::sta_warn ::sta::sta_warn_saved
proc ::sta::sta_warn {id message} {
    error "$::sdc_file: $message (STA-$id)"
}
foreach sdc_file $sdc_files {
    if {[catch {read_sdc $sdc_file} message]} {
        fail "constraints: $message"
        finish
    }
    record sdc $sdc_file
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_saved ::sta::sta_warn

# Only routed wires count. An unrouted database still gets its figures, from placement estimates, so that the
# groups can be looked at early, but the check fails. A net with a single pin has nothing to route.
set routable 0
set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr routable
    if {[$net getWire] ne "NULL"} { incr wired }
}
record routed_nets $wired of $routable
# OpenRCX leaves the timer without parasitics, so the extracted SPEF is written and read back.
source scripts/parasitics.tcl
if {$wired == $routable} {
    rename_clashing_nets [ord::get_db_block]
    extract_routed [file rootname $result_file].spef
    record parasitics extracted
    check_annotation [file rootname $result_file].annotation.txt
} else {
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement
    record parasitics estimated
    fail "[expr {$routable - $wired}] of $routable nets are not routed, so the slacks are placement estimates"
}

# The loop stages are the groups that the flow's reports name. Each pattern must find registers.
set period [get_property [get_clocks clk] period]
# The review asked the placed tile for -5% of the period. Routed, the stages must meet timing outright.
record limit_ps 0 placed_limit_ps [format %.1f [expr {-0.05 * $period}]]
foreach group {loop1 loop2} {
    if {![dict exists $register_groups $group]} {
        fail "$group: no such register group in flow/mlse_tile/setup.tcl"
        continue
    }
    set registers {}
    foreach pattern [dict get $register_groups $group] {
        set found [get_cells -quiet $pattern]
        if {![llength $found]} { fail "$group: $pattern matches no instance" }
        foreach inst $found {
            if {[llength [get_pins -quiet [get_full_name $inst]/CLK]]} { lappend registers $inst }
        }
    }
    if {![llength $registers]} {
        fail "$group: no registers"
        continue
    }
    set ends [find_timing_paths -to $registers -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "$group: no timed path into its [llength $registers] registers"
        continue
    }
    # A later search frees these path ends, so their figures are taken first.
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set start [get_full_name [[[$end path] start_path] pin]]
    set finish [get_full_name [$end pin]]
    set failing [llength [find_timing_paths -to $registers -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]]
    record $group slack_ps [format %.1f $slack] registers [llength $registers] failing $failing \
        from $start to $finish
    report_checks -to $registers -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
        >> $path_file
    if {$slack < 0} {
        fail [format "%s: setup slack %.1f ps at SS, below 0" $group $slack]
    }
}
finish
