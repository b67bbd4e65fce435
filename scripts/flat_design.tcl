# One sta session of the flat top or of the tile alone, at one corner and in one mode

source flow/lib/kit.tcl
source flow/mlse_top/setup.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set scope $::env(FLAT_SCOPE)
set result_file $::env(FLAT_RESULT)
file mkdir [file dirname $result_file]
file delete -force $result_file

# results, one line a record, ending with "end" once the session is through
set failures 0
set result [open $result_file w]
proc record {name args} {
    puts $::result "$name [join $args]"
    flush $::result
    puts "$::corner $::mode $::scope: $name [join $args]"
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
record session $corner $mode $scope

# Warnings of the tools are caught and counted.
proc capture {script {echo 1}} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message options]
    set text [sta::redirect_string_end]
    if {$echo} { puts -nonewline $text }
    if {$failed} { return -options $options $message }
    return $text
}
proc warnings {text} {
    return [regexp -all -line {^Warning} $text]
}
proc first_warning {text} {
    regexp -line {^Warning.*$} $text line
    return $line
}

proc need_file {variable what} {
    if {![info exists ::env($variable)] || $::env($variable) eq "" || ![file exists $::env($variable)]} {
        set name [expr {[info exists ::env($variable)] ? $::env($variable) : "(unset $variable)"}]
        fail "$what: no file $name"
        return ""
    }
    return $::env($variable)
}

# kit views
# 1212 is the kit's own suppression. 1111 is the RVT FF arc gap that kit.tcl keeps out by don't-use, which
# the cell check below holds.
suppress_msg 1212 1111
foreach flavour {L SL R} {
    foreach file [kit_liberty $corner $flavour] {
        if {![file exists $file]} {
            fail "liberty: no $file"
            finish
        }
        read_liberty $file
    }
}

# netlists
set tile_netlist [need_file FLAT_TILE_NETLIST "tile netlist"]
if {$tile_netlist eq ""} { finish }
read_verilog $tile_netlist
set design mlse_tile
if {$scope eq "flat"} {
    set top_netlist [need_file FLAT_TOP_NETLIST "top netlist"]
    if {$top_netlist eq ""} { finish }
    read_verilog $top_netlist
    set design mlse_top
}
set text [capture { link_design $design }]
if {[warnings $text]} {
    fail "link: [warnings $text] warnings, first: [first_warning $text]"
}

# Every leaf needs a timing view. A module that did not link is a leaf without one.
set unlinked {}
set dont_use_found {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set inst [$leaves next]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        lappend unlinked [get_full_name $inst]
        continue
    }
    set name [get_name $cell]
    foreach pattern $kit_dont_use {
        if {[string match $pattern $name]} { dict incr dont_use_found $name }
    }
}
$leaves finish
record leaf_instances [sta::network_leaf_instance_count]
if {[llength $unlinked]} {
    fail "link: [llength $unlinked] instances without a timing view, first [lindex $unlinked 0]"
}
if {[dict size $dont_use_found]} {
    fail "cells: don't-use cells in the netlist ($dont_use_found)"
}

# tile instances
set tiles {}
if {$scope eq "flat"} {
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] eq $tile_master} { lappend tiles [get_full_name $inst] }
    }
    set tiles [lsort -dictionary $tiles]
    set expected [expr {$tile_columns * $tile_rows}]
    record tile_instances [llength $tiles]
    if {[llength $tiles] != $expected} {
        fail "link: [llength $tiles] instances of $tile_master, $expected expected"
    }
}

# The place of a pin or instance by name: a tile instance, or the top (the tile itself when timed alone).
proc place_of {name} {
    if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $::tiles} { return $prefix }
    return [expr {$::scope eq "flat" ? "top" : "tile"}]
}

# Parasitics. The top's SPEF goes first, so that each tile's copy, read under its instance, joins its
# boundary nets to the top's. The copies are reduced as they are read to keep twelve of them in memory.
set spef_warnings 0
proc read_parasitics {file args} {
    set text [capture { read_spef {*}$args $file }]
    if {[warnings $text]} {
        if {!$::spef_warnings} { record spef_first_warning [first_warning $text] }
        incr ::spef_warnings [warnings $text]
    }
}
if {$scope eq "flat"} {
    set top_spef [need_file FLAT_TOP_SPEF "top SPEF"]
    if {$top_spef ne ""} { read_parasitics $top_spef }
    set tile_spef [need_file FLAT_TILE_SPEF "tile SPEF"]
    if {$tile_spef ne ""} {
        foreach tile $tiles {
            read_parasitics $tile_spef -reduce -path $tile
        }
    }
} else {
    set tile_spef [need_file FLAT_TILE_SPEF "tile SPEF"]
    if {$tile_spef ne ""} { read_parasitics $tile_spef }
}
if {$spef_warnings} {
    fail "parasitics: $spef_warnings warnings while the SPEF was read"
}

# Constraints, as sign-off reads them once the tree is built. A warning is taken as an error, so that a name
# that matches nothing stops the session.
set ::clock_tree_built 1
set level [expr {$scope eq "flat" ? "mlse_top" : "mlse_tile"}]
set sdc_files [list constraints/$level/$mode.sdc]
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    lappend sdc_files {*}$::env(FLAT_EXTRA_SDC)
}
rename ::sta::sta_warn ::sta::sta_warn_saved
proc ::sta::sta_warn {id message} {
    error "$::sdc_file: $message (STA-$id)"
}
foreach sdc_file $sdc_files {
    if {![file exists $sdc_file]} {
        fail "constraints: no file $sdc_file"
        finish
    }
    if {[catch { set text [capture { read_sdc $sdc_file }] } message]} {
        fail "constraints: $message"
        finish
    }
    if {[warnings $text]} {
        fail "constraints: $sdc_file gave [warnings $text] warnings, first: [first_warning $text]"
    }
    record sdc $sdc_file
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_saved ::sta::sta_warn

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in mode shift every register
# behind a gate would go untimed. test_mode is freed to keep them timed. It reaches only the gates' test
# enables, which the check below holds, so this adds the gates' own enable checks and nothing else.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    set reached {}
    foreach pin [get_fanout -from [get_ports test_mode] -flat -endpoints_only] {
        set inst [$pin instance]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL" || ![string match ICG* [get_name $cell]] || [get_name [$pin port]] ne "SE"} {
            lappend reached [get_full_name $pin]
        }
    }
    record test_mode_freed
    if {[llength $reached]} {
        fail "constraints: test_mode reaches [llength $reached] pins besides the gates' SE, first [lindex $reached 0]"
    }
}

# Clock arrival at a register's clock pin on its active edge, midway between early and late, or "" where no
# clock edge arrives. The kit's DFFL and SDFL flops take the falling edge.
proc register_arrival {pin} {
    set edge [expr {[regexp {^S?DFFL} [get_property [$pin instance] ref_name]] ? "fall" : "rise"}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    if {abs($early) > 1e6 || abs($late) > 1e6} { return "" }
    return [expr {($early + $late) / 2.0}]
}

# A register whose clock pin sees no edge would be left out of every figure.
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[register_arrival $pin] eq ""} { lappend unclocked [get_full_name $pin] }
}
record register_clock_pins [llength [all_registers -clock_pins]]
if {[llength $unclocked]} {
    fail "clocks: [llength $unclocked] register clock pins see no clock edge, first [lindex $unclocked 0]"
}

# drivers without parasitics
source scripts/parasitics.tcl
if {![check_annotation [file rootname $result_file].annotation.txt]} { finish }

# registers by place
set registers {}
foreach inst [all_registers -cells] {
    dict lappend registers [place_of [get_full_name $inst]] $inst
}
foreach place [concat [expr {$scope eq "flat" ? "top" : "tile"}] $tiles] {
    if {![dict exists $registers $place]} { dict set registers $place {} }
}
