# Net names that sta can read back from a SPEF, and the check that every driven net has parasitics

# sta reads a SPEF node "scan_enable_root:354" as a pin of the instance of that name, so a net named like an
# instance (the scan enable tree's root) loses its parasitics. Such nets are renamed, in memory only.
# Likewise a net that has a port's name without carrying that port would drive the port in the netlist.
proc rename_clashing_nets {block} {
    set instance_names {}
    foreach inst [$block getInsts] {
        dict set instance_names [$inst getName] 1
    }
    foreach net [$block getNets] {
        if {[dict exists $instance_names [$net getName]]} {
            puts "parasitics: net [$net getName] renamed [$net getName]_net"
            $net rename [$net getName]_net
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$block findNet [$bterm getName]]
        if {$net eq "NULL" || $net eq [$bterm getNet]} continue
        puts "parasitics: net [$net getName] does not carry its port, renamed [$net getName]_net"
        $net rename [$net getName]_net
    }
}

# A driver's net has a load when another pin of it is a load, or when it leaves its instance through a port.
proc driver_has_load {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { return 1 }
    set net [$pin net]
    if {$net eq "NULL"} { return 0 }
    set terms [$net term_iterator]
    set loaded [$terms has_next]
    $terms finish
    set pins [$net pin_iterator]
    while {!$loaded && [$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load]} { set loaded 1 }
    }
    $pins finish
    return $loaded
}

# Drivers without parasitics, recorded and failed through the caller's record and fail. One without a load,
# such as a tree's dummy load cell, has no wire to extract and is only counted. Returns 0 when the report
# could not be read.
proc check_annotation {report_file} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set handle [open $report_file w]
    puts -nonewline $handle $text
    close $handle
    if {![regexp -line {^Found (\d+) unannotated drivers} $text -> total] \
            || ![regexp -line {^Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "parasitics: no annotation summary from report_parasitic_annotation"
        return 0
    }
    set unannotated {}
    set dangling 0
    set partial_drivers {}
    set section ""
    foreach line [split $text "\n"] {
        if {[string match "Found * partially unannotated drivers*" $line]} { set section partial; continue }
        if {[string match "Found * unannotated drivers*" $line]} { set section unannotated; continue }
        if {![regexp {^ (\S+)$} $line -> name]} continue
        if {$section eq "partial"} {
            lappend partial_drivers $name
        } elseif {$section eq "unannotated"} {
            if {[driver_has_load $name]} { lappend unannotated $name } else { incr dangling }
        }
    }
    if {[llength $unannotated] + $dangling != $total || [llength $partial_drivers] != $partial} {
        fail "parasitics: the annotation report lists other drivers than it counts"
    }
    record unannotated_drivers [llength $unannotated] without_load $dangling partial $partial
    if {[llength $unannotated]} {
        fail "parasitics: [llength $unannotated] driven nets without parasitics, first [lindex $unannotated 0]"
    }
    if {$partial} {
        fail "parasitics: $partial nets with loads outside their parasitics, first [lindex $partial_drivers 0]"
    }
    return 1
}
