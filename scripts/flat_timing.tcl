# Flat timing of mlse_top with every tile in place, one corner and one mode a session

source scripts/flat_design.tcl

# Setup is judged at SS and hold at FF.
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set path_file [file rootname $result_file].paths.txt
file delete -force $path_file

# whole design
set wns [sta::worst_slack -$side]
set tns [sta::total_negative_slack -$side]
set failing [sta::endpoint_violation_count $side]
record ${check}_wns_ps [format %.1f $wns]
record ${check}_tns_ps [format %.1f $tns]
record ${check}_failing_endpoints $failing

# The worst path from one set of startpoints to another, with the number of failing endpoints. Its full
# report goes to the path file.
proc worst_between {class from to} {
    if {![llength $from] || ![llength $to]} {
        fail "paths: class $class has no startpoints or no endpoints"
        return
    }
    set ends [find_timing_paths -from $from -to $to -path_delay $::side -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -from $from -to $to -path_delay $::side -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        fail "paths: no timed path in class $class"
        return
    }
    set end [lindex $worst 0]
    set start [get_full_name [[[$end path] start_path] pin]]
    set finish [get_full_name [$end pin]]
    record $class [format %.1f [sta::time_sta_ui [$end slack]]] failing [llength $ends] from $start to $finish
    set handle [open $::path_file a]
    puts $handle "\n==== $class\n"
    close $handle
    report_checks -from [[[$end path] start_path] pin] -to [$end pin] -path_delay $::side \
        -format full_clock_expanded -fields {fanout capacitance slew input_pin} -digits 1 >> $::path_file
}

# boundary paths, from the top's registers and inputs into the tiles and back
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne $clock_port} { lappend inputs $port }
}
if {$scope eq "flat"} {
    set tile_registers [concat {*}[lmap tile $tiles { dict get $registers $tile }]]
    worst_between top_to_tile [concat [dict get $registers top] $inputs] $tile_registers
    worst_between tile_to_top $tile_registers [concat [dict get $registers top] [all_outputs]]
} else {
    worst_between port_to_tile $inputs [dict get $registers tile]
    worst_between tile_to_port [dict get $registers tile] [all_outputs]
}

# worst path of the whole design, with the places at its two ends
set worst [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst]} {
    set end [lindex $worst 0]
    set start [get_full_name [[[$end path] start_path] pin]]
    set finish [get_full_name [$end pin]]
    record worst_path [format %.1f [sta::time_sta_ui [$end slack]]] from [place_of $start] $start \
        to [place_of $finish] $finish
}

if {$wns < 0} {
    fail [format "timing: %s slack %.1f ps at %s in mode %s, %d endpoints failing" $check $wns $corner $mode $failing]
}
finish
