# Timing model of a block with the constraints' on-chip variation in its setup and hold arcs
#
# write_timing_model moves the SDC's timing derates aside while it measures, so the setup and hold arcs it
# writes hold no variation on the block's own clock and data paths. The user's timer derates its own cells and
# the block's delay arcs, but not a check arc, so a top read its boundary paths through the tile's model 4 to
# 26 ps better than flat timing did (runs/signoff-06, the hand-off agreement). This proc writes the model,
# then measures each input's setup and hold margin again as write_timing_model does (input delay zero, no
# driving cell), twice: without derates, where it must give the model's own value to 0.05 ps, and with the
# session's derates, whose margins go into the file. Inputs that reach no register keep no check arc.
#
# The arcs are tables on the data pin's transition. write_timing_model measures with ideal inputs and writes
# scalar checks, but the top drives the tile's pins with 20 to 110 ps of slew at SS, and a slow edge makes the
# first cell behind a pin slower: on the bank bus into g_tile[0] the tile's hold buffer took 42.9 ps in flat
# timing and 21.0 ps in the model's measure, and the top read that path 19.5 ps better through the model than
# flat timing did (runs/top-views-01). So each derated margin is measured again at every transition of
# timing_model_transitions, with that set_input_transition on every input, and written as a table on
# constrained_pin_transition; its first point, at 0 ps, is the scalar margin as before. The clock pin stays
# ideal: the top's clock edge at a tile pin is 20 to 30 ps, which puts the tile's registers about 3 ps later.
#
# It changes the session's input delays, transitions and derates, so it comes last. clock_port names the clock
# and its port.

# the data pin transitions (ps) of the check tables; the first must be 0, the last covers the slew limit
set timing_model_transitions {0 40 80 160 320}

proc timing_model_fail {message} {
    error "timing model: $message"
}

# {pin {setup|hold {rise|fall line-index}}} of the scalar check arcs in the written Liberty, with its lines
proc timing_model_checks {lines clock_port} {
    set checks {}
    set pin ""
    set role ""
    set related ""
    set edge ""
    set index 0
    foreach line $lines {
        set text [string trim $line]
        if {[regexp {^pin\("([^"]+)"\)} $text -> name]} {
            set pin $name
            set role ""
        } elseif {[regexp {^timing\(\)} $text]} {
            set role ""
            set related ""
        } elseif {[regexp {^related_pin : "([^"]+)";} $text -> name]} {
            set related $name
        } elseif {[regexp {^timing_type : (setup|hold)_(rising|falling);} $text -> kind clock_edge]} {
            if {$clock_edge ne "rising"} { timing_model_fail "pin $pin has a $kind check on the falling edge" }
            if {$related ne $clock_port} { timing_model_fail "pin $pin has a check against $related" }
            set role $kind
        } elseif {[regexp {^timing_type :} $text]} {
            set role ""
        } elseif {$role ne "" && [regexp {^(rise|fall)_constraint\(scalar\)} $text -> edge]} {
        } elseif {$role ne "" && $edge ne "" && [regexp {^values\("([^"]+)"\);} $text -> value]} {
            if {[dict exists $checks $pin $role $edge]} { timing_model_fail "pin $pin has two $role $edge arcs" }
            dict set checks $pin $role $edge [list $index $value]
            set edge ""
        } elseif {$role ne "" && [regexp {_constraint\(} $text]} {
            timing_model_fail "pin $pin has a $role arc that is not scalar: $text"
        }
        incr index
    }
    if {![dict size $checks]} { timing_model_fail "no setup or hold arc in the model" }
    return $checks
}

# The model's margin of a port's rise or fall, as write_timing_model takes it from each path end (setup: data
# arrival less the capture clock's delay plus the check's margin; hold: the clock's delay less the arrival
# plus the margin), the largest over the 200 ends of least slack, or "" where no check inside the level is
# timed; the underated comparison below shows where that misses the model's own value. Taken from
# the slack, the margins came out 27 ps off at the top's rst_n, whose recovery check has a max_delay of
# 862 ps in place of the period. Paths to an output port are the model's input-to-output arcs, not checks.
proc timing_model_margin {port edge side} {
    set worst ""
    foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 200 \
            -endpoint_path_count 1 -sort_by_slack] {
        if {[[$end pin] is_top_level_port]} continue
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        set margin [expr {$side eq "max" ? $arrival - $clock + $check : $clock - $arrival + $check}]
        if {$worst eq "" || $margin > $worst} { set worst $margin }
    }
    return $worst
}

# {pin {setup|hold {rise|fall margin}}} of every input but the clock
proc timing_model_margins {inputs} {
    set margins {}
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach role {setup hold} side {max min} {
                dict set margins $name $role $edge [timing_model_margin $port $edge $side]
            }
        }
    }
    return $margins
}

proc write_derated_timing_model {library_name file clock_port} {
    write_timing_model -library_name $library_name $file
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set checks [timing_model_checks $lines $clock_port]
    set transitions $::timing_model_transitions
    if {[lindex $transitions 0] != 0} { timing_model_fail "the first transition of the check tables is not 0" }

    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ne $clock_port} { lappend inputs $port }
    }
    unset_input_delay $inputs
    set_input_delay 0 -clock [get_clocks $clock_port] $inputs
    # derated margins at each transition, {transition margins}
    set tables {}
    foreach transition $transitions {
        set_input_transition $transition $inputs
        lappend tables $transition [timing_model_margins $inputs]
    }
    set_input_transition 0 $inputs
    set derated [dict get $tables 0]
    unset_timing_derate
    set plain [timing_model_margins $inputs]

    # Every arc must give the model's own value underated.
    set compared 0
    set worst 0.0
    dict for {pin roles} $plain {
        dict for {role edges} $roles {
            dict for {edge margin} $edges {
                set arc [expr {[dict exists $checks $pin $role $edge] ? [lindex [dict get $checks $pin $role $edge] 1] : ""}]
                if {($margin eq "") != ($arc eq "")} {
                    timing_model_fail "pin $pin $role $edge: model arc '$arc', timed margin '$margin'"
                }
                if {$margin eq ""} continue
                set worst [expr {max($worst, abs($margin - $arc))}]
                if {abs($margin - $arc) > 0.05} {
                    timing_model_fail [format "pin %s %s %s: underated margin %.2f, the model's %.2f" $pin $role $edge $margin $arc]
                }
                incr compared
            }
        }
    }

    # derated margins into the file, as tables on the data pin's transition
    set changed 0
    set largest 0.0
    set steepest 0.0
    dict for {pin roles} $checks {
        dict for {role edges} $roles {
            dict for {edge record} $edges {
                lassign $record index arc
                set values {}
                foreach {transition margins} $tables {
                    if {![dict exists $margins $pin $role $edge] || [dict get $margins $pin $role $edge] eq ""} {
                        timing_model_fail "pin $pin $role $edge: no timed path with derates at $transition ps"
                    }
                    lappend values [dict get $margins $pin $role $edge]
                }
                set margin [lindex $values 0]
                # Derates only lengthen late and shorten early paths, so no margin may shrink.
                if {$margin < $arc - 0.05} {
                    timing_model_fail [format "pin %s %s %s: derated margin %.2f below the model's %.2f" $pin $role $edge $margin $arc]
                }
                set largest [expr {max($largest, $margin - $arc)}]
                set steepest [expr {max($steepest, abs([lindex $values 1] - $margin))}]
                set head [lindex $lines [expr {$index - 1}]]
                if {![regsub {_constraint\(scalar\)} $head {_constraint(check_transition)} head]} {
                    timing_model_fail "pin $pin $role $edge: no scalar constraint line above its values"
                }
                lset lines [expr {$index - 1}] $head
                set line [lindex $lines $index]
                regsub {values\("[^"]+"\)} $line "values(\"[join [lmap value $values { format %.5f $value }] {, }]\")" line
                lset lines $index $line
                incr changed
            }
        }
    }
    set template [lsearch -regexp $lines {^\s*lu_table_template\(}]
    if {$template < 0} { timing_model_fail "no lu_table_template in the model" }
    set lines [linsert $lines $template "  lu_table_template(check_transition) \{" \
        "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"[join [lmap transition $transitions { format %.5f $transition }] {, }]\");" "  \}"]
    set handle [open $file w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
    puts [format "timing model: %s, %d check arcs derated (largest change %+.1f ps) as tables on %s ps of input transition (largest change from the first point to the second %.1f ps), %d compared underated (largest difference %.3f ps)" \
        $file $changed $largest [join $transitions /] $steepest $compared $worst]
    return $changed
}
