# Procedures of the mlse_top stages: tile views, the stage opener and the top's own figures

proc read_tile_lef {} {
    if {![file exists $::tile_lef]} { error "tile views: no LEF at $::tile_lef" }
    read_lef $::tile_lef
}

# The tile has one Liberty file a corner, written in a session of its own, so each is read into its corner.
proc read_tile_liberty {} {
    foreach {corner file} $::tile_liberty {
        if {![file exists $file]} { error "tile views: no $corner Liberty at $file" }
        read_liberty -corner $corner $file
    }
}

proc open_top_stage {stage} {
    read_kit_liberty
    read_tile_liberty
    read_db [stage_file $stage odb]
    set_cell_choices
    set_layers
    read_constraints
}

# tile instances by lane, found by name
proc tile_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::tile_master} continue
        if {![regexp $::tile_instance_pattern [$inst getName] -> lane]} {
            error "tiles: $::tile_master instance [$inst getName] has no lane in its name"
        }
        if {[dict exists $found $lane]} { error "tiles: two instances of lane $lane" }
        dict set found $lane $inst
    }
    set lanes [expr {$::tile_columns * $::tile_rows}]
    if {[dict size $found] != $lanes} {
        error "tiles: [dict size $found] instances of $::tile_master, expected $lanes"
    }
    set ordered {}
    foreach lane [lsort -integer [dict keys $found]] {
        dict set ordered $lane [dict get $found $lane]
    }
    return $ordered
}

# floorplan regions by x: the spine, the array with its channels, and the east strip
proc top_region {x} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set die_width [expr {double([[[ord::get_db_block] getDieArea] dx]) / $units}]
    if {$x < $::spine_width_um * $units} { return spine }
    if {$x >= ($die_width - $::decision_strip_um) * $units} { return strip }
    return channels
}

# The top's own cells and their use of the rows in each region. Taps and endcaps count towards use but not
# as cells; the tiles count as neither.
proc report_top_state {} {
    set block [ord::get_db_block]
    set stage $::stage
    set units [$block getDbUnitsPerMicron]
    set area {spine 0.0 channels 0.0 strip 0.0}
    set rows {spine 0.0 channels 0.0 strip 0.0}
    set cells {spine 0 channels 0 strip 0}
    set channel_logic 0
    set report [open $::report_dir/$stage.channel_cells.txt w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {![string match CORE* $type]} continue
        set box [$inst getBBox]
        set region [top_region [expr {([$box xMin] + [$box xMax]) / 2}]]
        set cell_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $units / $units}]
        dict set area $region [expr {[dict get $area $region] + $cell_area}]
        if {$type in {CORE_WELLTAP CORE_SPACER}} continue
        dict incr cells $region
        if {$region eq "channels"} {
            puts $report "[$inst getName] [$master getName]"
            if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} { incr channel_logic }
        }
    }
    close $report
    set die_width [expr {double([[$block getDieArea] dx]) / $units}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set height [expr {double([$box yMax] - [$box yMin]) / $units}]
        set low [expr {double([$box xMin]) / $units}]
        set high [expr {double([$box xMax]) / $units}]
        foreach {region from to} [list spine 0 $::spine_width_um channels $::spine_width_um \
            [expr {$die_width - $::decision_strip_um}] strip [expr {$die_width - $::decision_strip_um}] $die_width] {
            set overlap [expr {min($high, $to) - max($low, $from)}]
            if {$overlap > 0} { dict set rows $region [expr {[dict get $rows $region] + $overlap * $height}] }
        }
    }
    record_figure top_cells [expr {[dict get $cells spine] + [dict get $cells channels] + [dict get $cells strip]}]
    foreach region {spine strip channels} {
        record_figure ${region}_cells [dict get $cells $region]
        set share [expr {[dict get $rows $region] > 0 ? [dict get $area $region] / [dict get $rows $region] : 0.0}]
        record_figure ${region}_utilization [format %.4f $share]
    }
    record_figure channel_cells_not_buffers $channel_logic
}

# Channel use at global route. At the middle of every tile column (row channels) and tile row (column
# channels), the nets whose guides cross on a channel layer are set against the tracks of those layers in the
# channel that no supply strap covers.
proc report_channel_use {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    global_route -allow_congestion -congestion_report_file $::report_dir/$::stage.congestion.rpt

    set tiles [tile_instances]
    set boxes {}
    dict for {lane inst} $tiles { dict set boxes $lane [$inst getBBox] }
    set die [$block getDieArea]
    set columns $::tile_columns
    set rows $::tile_rows

    # channel spans, in database units
    set cuts {}
    for {set row 0} {$row <= $rows} {incr row} {
        set low [expr {$row == 0 ? [$die yMin] : [[dict get $boxes [expr {($row - 1) * $columns}]] yMax]}]
        set high [expr {$row == $rows ? [$die yMax] : [[dict get $boxes [expr {$row * $columns}]] yMin]}]
        for {set column 0} {$column < $columns} {incr column} {
            set tile [dict get $boxes [expr {min($row, $rows - 1) * $columns + $column}]]
            set at [expr {([$tile xMin] + [$tile xMax]) / 2}]
            lappend cuts [list row_$row column_$column HORIZONTAL $at $low $high]
        }
    }
    for {set column 0} {$column <= $columns} {incr column} {
        set low [expr {$column == 0 ? round($::spine_width_um * $units) \
            : [[dict get $boxes [expr {$column - 1}]] xMax]}]
        set high [expr {$column == $columns ? [$die xMax] - round($::decision_strip_um * $units) \
            : [[dict get $boxes $column] xMin]}]
        for {set row 0} {$row < $rows} {incr row} {
            set tile [dict get $boxes [expr {$row * $columns + min($column, $columns - 1)}]]
            lappend cuts [list column_$column row_$row VERTICAL [expr {([$tile yMin] + [$tile yMax]) / 2}] $low $high]
        }
    }

    # layers along each kind of channel, and the supply straps on them
    set layers {}
    foreach {direction names} $::channel_layers {
        foreach name $names {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL" || [$layer getDirection] ne $direction} {
                error "channels: $name is not a $direction layer"
            }
            dict lappend layers $direction $layer
        }
    }
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict lappend straps [[$box getTechLayer] getName] $shape
            }
        }
    }

    # guides by layer
    set guides {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getId]]
            dict lappend guides [[$guide getLayer] getName] $shape
        }
    }

    set report [open $::report_dir/$::stage.channels.txt w]
    puts $report [format "%-10s %-10s %8s %8s %6s" channel at nets tracks use]
    set worst {row 0.0 column 0.0}
    foreach cut $cuts {
        lassign $cut channel place direction at low high
        set nets {}
        set tracks 0
        foreach layer [dict get $layers $direction] {
            set name [$layer getName]
            set grid [$block findTrackGrid $layer]
            set lines [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
            set covered {}
            foreach strap [expr {[dict exists $straps $name] ? [dict get $straps $name] : {}}] {
                lassign $strap x_low y_low x_high y_high
                if {$direction eq "HORIZONTAL"} {
                    if {$at < $x_low || $at > $x_high || $y_high < $low || $y_low > $high} continue
                    lappend covered [list $y_low $y_high]
                } else {
                    if {$at < $y_low || $at > $y_high || $x_high < $low || $x_low > $high} continue
                    lappend covered [list $x_low $x_high]
                }
            }
            foreach line $lines {
                if {$line < $low || $line > $high} continue
                set free 1
                foreach span $covered {
                    if {$line >= [lindex $span 0] && $line <= [lindex $span 1]} { set free 0; break }
                }
                incr tracks $free
            }
            if {![dict exists $guides $name]} continue
            foreach guide [dict get $guides $name] {
                lassign $guide x_low y_low x_high y_high id
                if {$direction eq "HORIZONTAL"} {
                    if {$at < $x_low || $at >= $x_high || $y_high <= $low || $y_low >= $high} continue
                } else {
                    if {$at < $y_low || $at >= $y_high || $x_high <= $low || $x_low >= $high} continue
                }
                dict set nets $name,$id 1
            }
        }
        set use [expr {$tracks ? double([dict size $nets]) / $tracks : 1.0}]
        set kind [lindex [split $channel _] 0]
        dict set worst $kind [expr {max([dict get $worst $kind], $use)}]
        puts $report [format "%-10s %-10s %8d %8d %6.3f" $channel $place [dict size $nets] $tracks $use]
    }
    close $report
    record_figure row_channel_use_max [format %.3f [dict get $worst row]]
    record_figure column_channel_use_max [format %.3f [dict get $worst column]]

    set congested 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} { incr congested }
        }
    }
    record_figure congested_guides $congested
}

# a flop of the kit, known by its clock and data output pins
proc is_flop {master} {
    if {[$master findMTerm CLK] eq "NULL"} { return 0 }
    return [expr {[$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL"}]
}

# Instance names as the netlist writes them, without the escapes that odb keeps before bus brackets
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Name patterns take * as their only wildcard, so that bus brackets match themselves.
proc matches_name {pattern name} {
    return [string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $name]
}

# instances whose plain name matches a pattern, in name order
proc instances_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        if {[matches_name $pattern $name]} { lappend found [list $name $inst] }
    }
    set ordered {}
    foreach item [lsort -dictionary -index 0 $found] { lappend ordered [lindex $item 1] }
    return $ordered
}

proc instance_named {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name $inst] eq $name} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "no single instance named $name ([llength $found] found)" }
    return [lindex $found 0]
}

# Each row's bank copy as {row {gate valid_register registers...}}: the row's clock gate, its valid register and
# every register on the gate's output.
proc bank_row_members {} {
    set rows {}
    for {set row 0} {$row < $::tile_rows} {incr row} {
        set gate [instance_named [format $::bank_row_gate_pattern $row]]
        set members [list $gate [instance_named [format $::bank_row_valid_pattern $row]]]
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} { error "bank rows: the clock gate of row $row drives no net" }
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                if {![is_flop [[$iterm getInst] getMaster]]} {
                    error "bank rows: the clock gate of row $row drives [plain_name [$iterm getInst]], no register"
                }
                lappend members [$iterm getInst]
            }
        }
        if {[llength $members] < 3} { error "bank rows: row $row has no register behind its clock gate" }
        dict set rows $row $members
    }
    return $rows
}

# Scripted placement of single cells. A cell goes on the free sites nearest (x, y) in um, in one of the rows
# within five microns of y, and is fixed there, so that neither placer moves it.
proc placed_spans {} {
    set block [ord::get_db_block]
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round($::kit_row_height * [$block getDbUnitsPerMicron])}]} {
            dict lappend spans $y [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

proc place_cell_near {inst x_um y_um} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    if {![info exists ::cell_spans]} { set ::cell_spans [placed_spans] }
    set site [expr {round($::kit_site_width * $units)}]
    set width [[$inst getMaster] getWidth]
    set x [expr {round($x_um * $units)}]
    set y [expr {round($y_um * $units)}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dy [expr {abs([$box yMin] - $y)}]
        if {$dy > 5 * $units} continue
        set origin [$box xMin]
        set taken [expr {[dict exists $::cell_spans [$box yMin]] ? [dict get $::cell_spans [$box yMin]] : {}}]
        set start [expr {$origin + max(0, ($x - $origin) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set found ""
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$candidate < $origin || $candidate + $width > [$box xMax]} continue
                set clear 1
                foreach span $taken {
                    if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set clear 0; break }
                }
                if {$clear} { set found $candidate; break }
            }
            if {$found ne ""} {
                set cost [expr {abs($found - $x) + $dy}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $found $row] }
                break
            }
        }
    }
    if {![llength $best]} { error "placement: no free site for [plain_name $inst] near ($x_um, $y_um)" }
    lassign $best cost x row
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::cell_spans $y [list $x [expr {$x + $width}]]
    return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Every clock pin of a register, latch, clock gate or tile must reach the clock port through buffers, inverters
# and the pass of clock gates. Setup repair once cloned a clock buffer and left the copy's input open, which cut
# the clock of 60 registers without an error, so each stage that changes the netlist checks this and stops.
proc clock_source_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 200} {incr depth} {
        if {$net eq "NULL"} { return "open" }
        foreach term [$net getBTerms] {
            if {[$term getName] eq $::clock_port} { return "port" }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "undriven [$net getName]" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { lappend inputs $candidate }
        }
        if {[llength $inputs] != 1} { return "logic [plain_name $inst] ([$master getName])" }
        set net [[lindex $inputs 0] getNet]
    }
    return "too deep"
}

proc check_register_clocks {step} {
    set block [ord::get_db_block]
    set checked 0
    set cut {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set iterm [$inst findITerm $::tile_clock_pin]
        } else {
            if {[$master findMTerm CLK] eq "NULL"} continue
            set iterm [$inst findITerm CLK]
        }
        incr checked
        set source [clock_source_of $iterm]
        if {$source ne "port"} { lappend cut "[plain_name $inst] ($source)" }
    }
    if {[llength $cut]} {
        error "clock check after $step: [llength $cut] of $checked clock pins do not reach $::clock_port, first [lrange $cut 0 4]"
    }
    puts "clock check after $step: $checked clock pins reach $::clock_port"
    return $checked
}

# Port registers, found as sign-off finds them: the ends of checked paths from the inputs and the starts of
# paths to the outputs, as {name clock pin}, with the root gates left out.
proc port_register_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ne $::clock_port} { lappend inputs $port }
    }
    set register_clocks {}
    foreach pin [all_registers -clock_pins] {
        if {![string match $::root_gate_pattern [[[$pin instance] cell] name]]} { dict set register_clocks [get_full_name $pin] 1 }
    }
    set found {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {![$end is_path_delay] && [$end is_check]} {
            set pin [[$end target_clk_path] pin]
            if {[dict exists $register_clocks [get_full_name $pin]]} {
                dict set found [string map {\\ ""} [get_full_name $pin]] $pin
            }
        }
    }
    set outputs {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} { lappend outputs [$end pin] }
    }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        if {[dict exists $register_clocks [get_full_name $pin]]} {
            dict set found [string map {\\ ""} [get_full_name $pin]] $pin
        }
    }
    return $found
}

# A delay stage comes out: its loads go back on the net ahead of it.
proc remove_stage {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# No top wire runs east-west over a tile: its abstract blocks M1 to M6, and M7 runs north-south. A cell that
# legalization left in a column channel at a tile row's mid-height therefore reaches a pin across a tile,
# itself at mid-height, only by a row channel, up to twice the 66 um to one longer than the placement estimate. On the
# branch top of runs/top-views-02, repeaters left so at y 75 um on the spine's run to the bank copies' valid
# registers took 181.8 and 198.6 ps routed against 83.3 and 99.9 ps placed, and the path missed by 147.8 ps at
# the final stage. Each such cell (placed, not fixed, not on a clock net, in the channels more than snap_um
# from a row channel, on a net with a pin across a tile at that tile's mid-height) moves to the middle of the
# nearest row channel, where every connection has an L-shaped route; the caller legalizes. Returns the number
# moved.
proc move_cells_to_row_channels {{snap_um 10.0}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set margin [expr {round($snap_um * $units)}]
    set tiles {}
    set row_spans {}
    dict for {lane tile} [tile_instances] {
        set box [$tile getBBox]
        lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set span [list [$box yMin] [$box yMax]]
        if {$span ni $row_spans} { lappend row_spans $span }
    }
    set row_spans [lsort -integer -index 0 $row_spans]
    set core [$block getCoreArea]
    # row channels as {low high}: below the first tile row, between rows, above the last
    set channels {}
    set low [$core yMin]
    foreach span $row_spans {
        lappend channels [list $low [lindex $span 0]]
        set low [lindex $span 1]
    }
    lappend channels [list $low [$core yMax]]
    set west [expr {round($::spine_width_um * $units)}]
    set east [expr {[[$block getDieArea] xMax] - round($::decision_strip_um * $units)}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {$clocked} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx < $west || $cx >= $east} continue
        set row ""
        foreach span $row_spans {
            lassign $span y0 y1
            if {$cy > $y0 + $margin && $cy < $y1 - $margin} { set row $span; break }
        }
        if {$row eq ""} continue
        lassign $row y0 y1
        set across 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set others [$net getITerms]
            if {[llength $others] > 64} continue
            foreach other $others {
                if {[$other getInst] eq $inst} continue
                set pbox [[$other getInst] getBBox]
                if {[[[$other getInst] getMaster] getName] eq $::tile_master} {
                    lassign [$other getAvgXY] found px py
                    if {!$found} continue
                } else {
                    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
                    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
                }
                if {$py <= $y0 + $margin || $py >= $y1 - $margin} continue
                foreach t $tiles {
                    lassign $t tx0 ty0 tx1 ty1
                    if {$ty0 != $y0} continue
                    if {$tx0 >= min($cx, $px) && $tx1 <= max($cx, $px)} { set across 1; break }
                }
                if {$across} break
            }
            if {$across} break
        }
        if {!$across} continue
        # the nearer row channel, below or above the tile row
        foreach channel $channels {
            lassign $channel c0 c1
            if {$c1 == $y0} { set below [expr {($c0 + $c1) / 2}] }
            if {$c0 == $y1} { set above [expr {($c0 + $c1) / 2}] }
        }
        set target [expr {$cy - $y0 <= $y1 - $cy ? $below : $above}]
        $inst setLocation [$box xMin] [expr {$target - [$master getHeight] / 2}]
        puts "row channels: [$inst getName] from ([format %.1f [expr {double($cx) / $units}]],\
            [format %.1f [expr {double($cy) / $units}]]) to y [format %.1f [expr {double($target) / $units}]]"
        incr moved
    }
    return $moved
}
