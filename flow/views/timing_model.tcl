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
# It changes the session's input delays and derates, so it comes last. clock_port names the clock and its port.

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

    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ne $clock_port} { lappend inputs $port }
    }
    unset_input_delay $inputs
    set_input_delay 0 -clock [get_clocks $clock_port] $inputs
    set derated [timing_model_margins $inputs]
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

    # derated margins into the file
    set changed 0
    set largest 0.0
    dict for {pin roles} $checks {
        dict for {role edges} $roles {
            dict for {edge record} $edges {
                lassign $record index arc
                if {![dict exists $derated $pin $role $edge] || [dict get $derated $pin $role $edge] eq ""} {
                    timing_model_fail "pin $pin $role $edge: no timed path with derates"
                }
                set margin [dict get $derated $pin $role $edge]
                # Derates only lengthen late and shorten early paths, so no margin may shrink.
                if {$margin < $arc - 0.05} {
                    timing_model_fail [format "pin %s %s %s: derated margin %.2f below the model's %.2f" $pin $role $edge $margin $arc]
                }
                set largest [expr {max($largest, $margin - $arc)}]
                set line [lindex $lines $index]
                regsub {values\("[^"]+"\)} $line [format {values("%.5f")} $margin] line
                lset lines $index $line
                incr changed
            }
        }
    }
    set handle [open $file w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
    puts [format "timing model: %s, %d check arcs derated (largest change %+.1f ps), %d compared underated (largest difference %.3f ps)" \
        $file $changed $largest $compared $worst]
    return $changed
}
