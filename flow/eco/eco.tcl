# Procedures for scripted changes on a routed database: extraction, a record of each net's connections, and
# the incremental route of the nets that a repair touched.

# Parasitics extracted by the kit's rules, for every corner in the session.
# The extracted parasitics stay in the database, and the timer only sees them once they are read back as
# SPEF. Without that it times every net with no wire at all (a tile slack of +19 ps was -138 ps).
proc extract_routed {{spef ""} {read_back 1}} {
    if {$spef eq ""} { set spef $::report_dir/$::stage.spef }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
    if {$read_back} { read_spef $spef }
}

# {net {connections}}: each signal net's instance pins with their masters and places, so that a net whose pins
# changed or moved can be found after a repair.
proc net_signatures {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Nets that are new, or whose pins differ from the record.
proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# {instance master}, for the cells that a later legalisation must leave in place
proc instance_masters {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

# Cells that were in the record and kept their master are held in place, so that only new and resized cells
# move when legalised.
proc lock_instances {record} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $record $name] || [dict get $record $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock_instances {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc signal_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        lappend names [$net getName]
    }
    return $names
}

# The wires of the named nets are removed, so that the incremental route draws them again.
proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# The router's marker count, from its report; a missing report is an error.
proc route_markers {report} {
    if {![file exists $report]} { error "no router report $report" }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Timing figures with the present parasitics, recorded under the given prefix.
proc report_routed_timing {{prefix ""} {paths 20}} {
    set setup [sta::worst_slack -max -scene slow]
    set tns [sta::total_negative_slack -max -scene slow]
    set hold [sta::worst_slack -min -scene fast]
    record_figure ${prefix}setup_slack_slow_ps [format %.1f $setup]
    record_figure ${prefix}tns_slow_ps [format %.1f $tns]
    record_figure ${prefix}hold_slack_fast_ps [format %.1f $hold]
    record_figure ${prefix}setup_endpoints_failing [sta::endpoint_violation_count max]
    record_figure ${prefix}hold_endpoints_failing [sta::endpoint_violation_count min]
    report_checks -path_delay max -scenes slow -group_path_count $paths -fields {fanout capacitance slew} \
        -digits 1 > $::report_dir/$::stage.${prefix}setup.txt
    report_checks -path_delay min -scenes fast -group_path_count $paths -digits 1 > $::report_dir/$::stage.${prefix}hold.txt
}

# total overflow from the router's congestion table, or -1 where it printed none
proc overflow_of {text} {
    if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
        return $overflow
    }
    return -1
}

# The scan stitch moves a port to a new net and can leave the old one, still named after the port, driven by
# a buffer and a tie. A netlist written from the database then joins that net to the port by name, so the
# chain's last link gets a second driver. Such nets and the cells that drive nothing else are removed.
proc remove_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { lappend inputs $net } else { odb::dbNet_destroy $net }
    }
    puts "final: removed [[$inst getMaster] getName] [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
    set count 1
    foreach net $inputs {
        if {[llength [$net getBTerms]] > 0} continue
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
        if {$loads > 0} continue
        odb::dbNet_destroy $net
        foreach driver $drivers { incr count [remove_unloaded $driver] }
    }
    return $count
}

proc remove_orphan_port_nets {} {
    set block [ord::get_db_block]
    set removed 0
    foreach bterm [$block getBTerms] {
        set net [$block findNet [$bterm getName]]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { error "final: net [$net getName] lost its port but still has loads" }
            lappend drivers [$iterm getInst]
        }
        puts "final: net [$net getName] no longer reaches its port"
        odb::dbNet_destroy $net
        foreach driver $drivers { incr removed [remove_unloaded $driver] }
    }
    return $removed
}

# An instance named like a net is not legal in a Verilog netlist, so the instance is renamed.
proc rename_clashing_instances {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] eq "NULL"} continue
        if {![$inst rename ${name}_cell]} { error "final: cannot rename instance $name" }
        puts "final: instance $name renamed ${name}_cell, since a net has its name"
        incr renamed
    }
    return $renamed
}
