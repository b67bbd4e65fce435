# mlse_top ECO stage on the routed database: the boundary registers' clock window (bank row stages and clock
# cell swaps), threshold swaps of the data paths, and (when route_round is set) a placement-and-route round of
# the bank stages, port clock stages, slew and setup splits and hold buffers, with a second pass of swaps on
# the round's own extraction
source flow/lib/flow.tcl
source flow/eco/eco.tcl
source flow/eco/swaps.tcl
source flow/eco/reroute.tcl
source flow/mlse_top/top.tcl
set ::clock_tree_built 1
open_top_stage 10_final

# The parasitics go into each corner. Read without -corner, they annotated the slow corner only, and this
# stage repaired hold at FF without the routed wires (+9.6 ps, which the same database reads +7.7 ps with
# them; runs/top-clock-05).
proc read_routed_parasitics {spef} {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

set spef $report_dir/10_final.spef
if {![file exists $spef]} { error "eco: no parasitics at $spef" }
read_routed_parasitics $spef
report_routed_timing before_
record_figure before_slvt_share_pct [slvt_percent]

# Port registers' clocks. Routed, the strip's decision port registers came 48 to 86 ps before the top's mean
# arrival at SS, and within 18 ps of it at FF, since the strip's feed is mostly wire, which scales less between
# corners than the spine's cells do; and the spine's port registers spread from -45 to +50 ps at SS
# (runs/signoff-03, measured again on its database). Sign-off holds every port register within 5% of the
# period of the mean at every corner. Delay stages go in at the strip's root, and ahead of the leaf buffers
# whose port registers come early, while they make the worst offset over both corners smaller; a leaf whose
# registers come late takes a faster flavour.
source /opt/signoff/sdc.tcl
set port_window_ps [expr {0.05 * [get_property [get_clocks clk] period]}]
set port_delay_cell BUFx4_ASAP7_75t_L

# {pin {slow ps fast ps}}: each port register's offset from the mean arrival of all the top's registers
proc port_offsets {} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set found {}
    foreach corner {slow fast} {
        set mean [expr {[tcl::mathop::+ {*}[lmap {pin corners} $latencies { dict get $corners $corner }]] / [dict size $latencies]}]
        dict for {pin corners} $latencies {
            set name [string map {\\ ""} [get_full_name $pin]]
            if {![dict exists $::port_registers $name]} continue
            dict set found $name $corner [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
        }
    }
    if {[dict size $found] != [dict size $::port_registers]} {
        error "eco: [dict size $found] of [dict size $::port_registers] port registers have a clock arrival"
    }
    return $found
}

proc worst_offset {offsets {names {}}} {
    set worst 0.0
    dict for {name corners} $offsets {
        if {[llength $names] && $name ni $names} continue
        dict for {corner offset} $corners { set worst [expr {max($worst, abs($offset))}] }
    }
    return $worst
}

proc release_touch {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}

# Delay stages ahead of an instance's input A while the worst offset of the named registers gets smaller; the
# last stage that does not help is taken out again. Returns the number kept.
proc stages_ahead {inst names prefix {limit 6}} {
    set block [ord::get_db_block]
    set before [worst_offset [port_offsets] $names]
    set kept 0
    for {set stage 0} {$stage < $limit} {incr stage} {
        release_touch $inst
        set input [$inst findITerm A]
        lassign [pin_location_um $input] x y
        insert_buffer -net [[$input getNet] getName] -load_pins [get_pins [$inst getName]/A] \
            -buffer_cell $::port_delay_cell -location [list $x $y] -buffer_name ${prefix}_$stage -net_name ${prefix}_${stage}_net
        set stage_inst ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set stage_inst [$iterm getInst] }
        }
        set after [worst_offset [port_offsets] $names]
        if {$after >= $before} {
            remove_stage $stage_inst
            break
        }
        set before $after
        set inst $stage_inst
        incr kept
    }
    return $kept
}

proc eco_port_clocks {} {
    set ::port_registers [port_register_pins]
    set offsets [port_offsets]
    record_figure port_offset_before_ps [format %.1f [worst_offset $offsets]]
    set block [ord::get_db_block]
    # the strip's registers, behind the strip's root
    set strip_root [$block findInst clock_strip_root]
    if {$strip_root eq "NULL"} { error "eco: no clock_strip_root" }
    set strip_names {}
    set leaves {}
    dict for {name pin} $::port_registers {
        set iterm [sta::sta_to_db_pin $pin]
        set leaf ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} { set leaf [$driver getInst] }
        }
        if {$leaf eq ""} { error "eco: port register $name has no clock driver" }
        dict lappend leaves [$leaf getName] $name
    }
    set strip_start [expr {[[$block getDieArea] xMax] - round($::decision_strip_um * [$block getDbUnitsPerMicron])}]
    dict for {name pin} $::port_registers {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        if {$x >= $strip_start} { lappend strip_names $name }
    }
    if {![llength $strip_names]} { error "eco: no port register in the strip" }
    record_figure port_strip_stages [stages_ahead $strip_root $strip_names clock_strip_eco]
    # leaves of the other port registers: early ones get a stage, late ones a faster flavour
    set offsets [port_offsets]
    set stages 0
    set faster 0
    dict for {leaf names} $leaves {
        if {[lindex $names 0] in $strip_names} continue
        set early 0.0
        set late 0.0
        foreach name $names {
            dict for {corner offset} [dict get $offsets $name] {
                set early [expr {min($early, $offset)}]
                set late [expr {max($late, $offset)}]
            }
        }
        set inst [$block findInst $leaf]
        if {$early < -($::port_window_ps - 8.0) && $late < $::port_window_ps - 30.0} {
            incr stages [stages_ahead $inst $names clock_port_eco_[incr ::port_leaf_count] 2]
        } elseif {$late > $::port_window_ps - 8.0 && [kit_flavour_of [[$inst getMaster] getName]] ne "SL"} {
            release_touch $inst
            if {[swap_flavour [get_cells [$inst getName]] SL]} { incr faster }
        }
    }
    record_figure port_leaf_stages $stages
    record_figure port_leaf_faster $faster
    set after [worst_offset [port_offsets]]
    record_figure port_offset_after_ps [format %.1f $after]
    return $after
}
set port_leaf_count 0

# Extraction in a session of its own, from a copy of the database. extract_parasitics drops the router's
# patches from the database it runs on, and this stage saves its database after the round's extraction: the
# routing check then found 14,256 minimum-area faults on M2 and 1,700 corner-spacing faults (runs/signoff-05).
proc extract_apart {} {
    set spef $::report_dir/$::stage.spef
    set copy $::build_dir/$::stage.extract.odb
    set script $::build_dir/$::stage.extract.tcl
    write_db $copy
    set handle [open $script w]
    puts $handle "read_db $copy"
    puts $handle "define_process_corner -ext_model_index 0 X"
    puts $handle "extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules"
    puts $handle "write_spef $spef"
    close $handle
    file delete $spef
    exec openroad -exit -no_init -threads $::env(THREADS) $script >& $::build_dir/logs/$::stage.extract.log
    if {![file exists $spef]} { error "eco: the extraction session wrote no $spef" }
    file delete $copy $script
    read_routed_parasitics $spef
}

# The cells of a register's clock path from its clock pin up to the port, nearest first: buffers and
# inverters, and clock gates by their CLK pin.
proc clock_path_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        lappend cells $driver
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $cells
}

# After the swaps the top kept 6 pins over the slew limit on long wire buffers and 23 hold misses into the
# lane stages beside the near tiles, which sign-off read 5.5 ps worse than this stage (runs/signoff-03): the
# nets over the limit are split, each hold miss under the margin gets a buffer, and the round is routed.
# The round's first run at the top was killed for memory in the router's second iteration, with other runs
# beside it (runs/top-route-03); on the tile the same round kept 115 markers once every net of the cell lost
# its wires (runs/tile-eco-01), which the retry no longer does. Off (0), the stage is the swaps alone, as
# sign-off read it in runs/signoff-04.
# Setup: on each path under the margin at SS, every wire from a driver to the path's next pin that runs more
# than split_um and takes more than wire_ps gets a buffer half way, which drives that pin alone. On the tile
# views that carry their derates, the row reset of row 0 missed by 10.0 ps into g_tile[3] (runs/top-route-05):
# its repeaters stood 145 um apart along the channel, where one wire took 132 ps with its repeater and the
# next, as long, 69 ps. Split by length alone, both were split, and the second split cost what the first
# gained (-10.5 ps after the round), so only a slow wire is split.
proc eco_setup_splits {setup_margin split_um wire_ps cell {prefix eco_setup}} {
    set pairs {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
            -slack_max $setup_margin -sort_by_slack] {
        # from the endpoint back: a load pin, then the driver on its net
        set load ""
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port]} { set load ""; continue }
            if {![$pin is_driver]} { set load $pin; continue }
            if {$load ne ""} {
                set key "[get_full_name $pin] [get_full_name $load]"
                if {![dict exists $pairs $key]} { dict set pairs $key [list $pin $load] }
            }
            set load ""
        }
    }
    set added 0
    dict for {key record} $pairs {
        lassign $record driver load
        lassign [pin_location_um [sta::sta_to_db_pin $driver]] dx dy
        lassign [pin_location_um [sta::sta_to_db_pin $load]] lx ly
        set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$length <= $split_um} continue
        # the wire's delay, the later of the rise and the fall
        set wire 0.0
        foreach edge {rise fall} {
            set at_load [get_property $load arrival_max_$edge]
            set at_driver [get_property $driver arrival_max_$edge]
            if {[string is double -strict $at_load] && [string is double -strict $at_driver]} {
                set wire [expr {max($wire, $at_load - $at_driver)}]
            }
        }
        if {$wire <= $wire_ps} {
            puts [format "eco: %.0f um to %s takes %.1f ps, not split" $length [get_full_name $load] $wire]
            continue
        }
        lassign [placeable_point [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]] x y
        set name ${prefix}_$added
        insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $load]] -load_pins $load \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        puts [format "eco: setup split of %.0f um (%.1f ps) to %s at (%.1f, %.1f)" $length $wire [get_full_name $load] $x $y]
        incr added
    }
    return $added
}

set route_round 1
record_figure eco_route_round $route_round

# The clock report's window on the boundary registers, and the port registers' window with it
# (flow/mlse_top/clock_window.tcl): delay stages ahead of the bank rows' roots, which the round then places and
# routes, and threshold swaps of clock cells, ahead of the data paths' repair against the clocks they leave.
# The aim keeps 14.5 ps of the 44.5 ps window for what the round and the flat session read differently.
source flow/mlse_top/clock_window.tcl
set window_aim_ps 30.0
set port_registers [port_register_pins]
set window_registers [window_top_registers]
record_figure window_top_registers [dict size $window_registers]
report_clock_window before_
if {$route_round} {
    record_figure window_bank_stages [window_bank_stages BUFx4_ASAP7_75t_L]
    report_clock_window staged_
}
record_figure window_swaps [clock_window_swaps]
report_clock_window window_

record_figure setup_swaps [eco_setup_swaps 3 15]
record_figure hold_swaps [eco_hold_swaps 3 12]
report_routed_timing swapped_

if {$route_round} {
    eco_route_begin
    record_figure window_cells_routed [window_cells_to_round]
    eco_port_clocks
    record_figure slew_splits [eco_slew_splits BUFx12f_ASAP7_75t_L]
    record_figure setup_splits [eco_setup_splits 5 100 60 BUFx12f_ASAP7_75t_SL]
    record_figure hold_buffers [eco_hold_buffers 10 20 BUFx2_ASAP7_75t_R]
    # A hold buffer goes in at its endpoint, often among packed registers. One for a scan link in the
    # spine's south-west corner, where logic takes nearly every site, found no site in the round's cleared
    # box of 12 um by 3 um and legalisation stopped (DPL-0036, runs/top-views-02), so the fill around each
    # hold buffer comes out over 30 um by 10 um first.
    set hold_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match eco_hold_* [$inst getName]]} { lappend hold_cells $inst }
    }
    record_figure hold_fill_removed [clear_fill_around $hold_cells 15.0 5.0]
    record_figure eco_route_markers [eco_route_end [eco_fill_cells] $report_dir/$stage.drc.rpt]
    extract_apart
    report_routed_timing split_

    # The round's stages and splits moved some clocks, so the clock cells' swaps run again on its extraction.
    # They take the place of the port registers' own swaps, which took that window alone to 37.2 ps here
    # (runs/signoff-08) and could undo the boundary window.
    record_figure late_window_swaps [clock_window_swaps]
    report_clock_window late_
    # The late swaps take every path under 3 ps at SS, as the first swaps do. On the tile's scalar views they
    # took every path under 25 ps, since flat timing read the bank copies' paths into g_tile[0] 20.5 ps worse
    # than this stage did (runs/top-clock-05); the views' check arcs are now tables on the pin's transition,
    # which read that path 3.2 ps worse than flat timing (runs/top-views-01). They change no wire.
    record_figure late_setup_swaps [eco_setup_swaps 3 15]
    record_figure late_hold_swaps [eco_hold_swaps 3 12]
}

report_routed_timing
record_figure slew_pins [expr {[llength [slew_violations]] / 2}]
record_figure slvt_share_pct [slvt_percent]
report_top_state

# The clock stage keeps its own clock cells from repair with dont_touch, and global_connect honours that
# mark too, so their supply pins were on no net (runs/signoff-03). Repair is over here, so the mark goes.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr released
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
record_figure dont_touch_released $released
save_stage
write_def [stage_file $stage def]
