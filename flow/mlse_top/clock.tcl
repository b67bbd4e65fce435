# mlse_top clock tree: the spine's tree, the port registers' tree, the gated tile clocks from the root with a
# branch to each lane stage, the early tap of the root gates' enable registers, and the trees delayed to the
# tiles' registers
source flow/lib/flow.tcl
source flow/mlse_top/top.tcl
source /opt/signoff/sdc.tcl
open_top_stage 7_detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]
set root_x [expr {$root_x_fraction * $spine_width_um}]
set root_y [expr {double([[$block getDieArea] dy]) / $units / 2.0}]
set delay_cell BUFx4_ASAP7_75t_L
set created_clock_cells {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "clock: net [$net getName] has no driver"
}

proc full_name {pin} {
    return [string map {\\ ""} [get_full_name $pin]]
}

# root gates, one per tile, placed at the root by the floorplan
set root_gates {}
dict for {lane tile} [tile_instances] {
    set net [[$tile findITerm $tile_clock_pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend root_gates [$iterm getInst] }
    }
}
if {[llength $root_gates] != [dict size [tile_instances]]} { error "clock: [llength $root_gates] root gates found" }

# Port registers, found as sign-off finds them. Sign-off holds them within 5% of the period of the top's mean
# arrival, which the spine's tree, spread over about 140 ps, cannot do. So they get a tree of their own below.
set port_registers [port_register_pins]

# A port register on the port's net leaves it, and one behind a leaf gate takes its gate along. Every register
# in the east strip (the decision ports and the strip's reset register) gets a root of its own there instead:
# with the decision ports on the port registers' root, the tree builder took only the 27 registers in the
# spine as its sinks and left the 60 in the strip on the root buffer's net, and a lone strip register on the
# spine's tree stretched that tree to the east edge and spread its registers over 167 ps at SS.
set strip_start [expr {[[$block getDieArea] xMax] - round($decision_strip_um * $units)}]
set port_sinks {}
set strip_sinks {}
set port_gates {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [[$iterm getInst] getLocation] x y
    if {$x >= $strip_start} { dict set strip_sinks [plain_name [$iterm getInst]]/CLK $iterm }
}
dict for {name pin} $port_registers {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$net getName] eq [$clock_net getName]} {
        if {![dict exists $strip_sinks $name]} { dict set port_sinks $name $iterm }
        continue
    }
    set gate [driver_of $net]
    if {![string match $root_gate_pattern [[$gate getMaster] getName]] || $gate in $root_gates
            || [[[$gate findITerm CLK] getNet] getName] ne [$clock_net getName]} {
        error "clock: port register $name is neither on the port's net nor behind a leaf gate on it"
    }
    dict set port_sinks [$gate getName]/CLK [$gate findITerm CLK]
    dict set port_gates [$gate getName] [[$gate findITerm GCLK] getNet]
}
record_figure port_registers [dict size $port_registers]
record_figure port_tree_sinks [dict size $port_sinks]
record_figure strip_tree_sinks [dict size $strip_sinks]
record_figure port_leaf_gates [dict size $port_gates]

# The enable registers and the scan lockup latch behind them leave the port's net for the early tap, built
# below, and stay out of the trees.
set tap_sinks {}
foreach register [instances_matching $enable_register_pattern] {
    lappend tap_sinks [$register findITerm CLK]
}
set lockup [$block findInst $lockup_latch_name]
if {$lockup eq "NULL"} { error "clock: no lockup latch $lockup_latch_name" }
lappend tap_sinks [$lockup findITerm CLK]
if {[llength $tap_sinks] != [dict size [tile_instances]] + 1} { error "clock: [llength $tap_sinks] early tap sinks found" }
foreach iterm $tap_sinks {
    if {[$iterm getNet] ne $clock_net} { error "clock: [plain_name [$iterm getInst]] is not on the port's net" }
    $iterm disconnect
}

# The lane stages leave their tile clock nets until each gets a branch of its own at the tile's pin.
set stage_pins {}
dict for {lane tile} [tile_instances] {
    set net [[$tile findITerm $tile_clock_pin] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $tile} continue
        if {![matches_name [format $lane_stage_pattern $lane] [plain_name [$iterm getInst]]]} {
            error "clock: tile clock $lane also drives [plain_name [$iterm getInst]]"
        }
        dict lappend stage_pins $lane $iterm
    }
    if {[llength [dict get $stage_pins $lane]] != 35} {
        error "clock: lane $lane has [llength [dict get $stage_pins $lane]] stage registers on its tile clock"
    }
    foreach iterm [dict get $stage_pins $lane] { $iterm disconnect }
}

# The tree builder balances gated branches only in its own tree, and it would put the root gates at the
# spine's depth. So the spine's tree is built first with the root gates off the clock, and they join the
# port's net again afterwards, where the tree's root buffer sits beside them.
foreach gate $root_gates {
    [$gate findITerm CLK] disconnect
}

# Bank row copies: each row's clock gate and valid register leave the port's net for a root buffer of their
# own in the row's channel, which stands in for a clock of its own while the trees are built, as the port
# registers' and the strip's roots do. On the spine's tree, the copies in the channels stretched that tree
# into the three channels and put the spine's registers 140 ps after the port registers at FF (runs/top-route-03).
set bank_rows [bank_row_members]
set bank_registers {}
set bank_roots {}
dict for {row members} $bank_rows {
    set x 0.0
    set y 0.0
    foreach inst $members {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + double($ix) / $units}]
        set y [expr {$y + double($iy) / $units}]
        if {[is_flop [$inst getMaster]]} { dict set bank_registers [plain_name $inst]/CLK $row }
        if {[dict exists $port_sinks [plain_name $inst]/CLK] || [dict exists $strip_sinks [plain_name $inst]/CLK]} {
            error "clock: bank register [plain_name $inst] is also a port or strip register"
        }
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_bank_root_$row]
    $root setLocation [expr {round($x * $units)}] [expr {round(($y + 1.08) * $units)}]
    $root setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_bank_row_$row]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    # The row's tile reset register sits among the copies (flow/mlse_top/global_place.tcl) and joins their
    # branch, ahead of the gate, so that it keeps its clock while the row's bank copy is gated.
    set reset [instance_named "$reset_register_prefix.g_row\[$row\].row_rst_n_reg"]
    foreach inst [concat [lrange $members 0 1] [list $reset]] {
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne $clock_net} { error "clock: [plain_name $inst] is not on the port's net" }
        $iterm disconnect
        $iterm connect $net
    }
    create_clock -name bank_row_$row -period [get_property [get_clocks clk] period] [get_pins clock_bank_root_$row/Y]
    dict set bank_roots $row [list $root $x $y]
}
record_figure bank_tree_registers [dict size $bank_registers]

# The port registers move to a net of their own behind a buffer at the root, which stands in for a second
# clock while the trees are built, so that one run of the tree builder makes both trees. A second run in the
# same session stopped in its characterization (CTS-0065), as it had on the tile clocks.
set port_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_port_root]
$port_root setLocation [expr {round(($root_x - 6.0) * $units)}] [expr {round($root_y * $units)}]
$port_root setPlacementStatus PLACED
set port_net [odb::dbNet_create $block clock_port_registers]
$port_net setSigType CLOCK
[$port_root findITerm Y] connect $port_net
dict for {name iterm} $port_sinks {
    $iterm disconnect
    $iterm connect $port_net
}
create_clock -name port_registers -period [get_property [get_clocks clk] period] [get_pins clock_port_root/Y]

set strip_x [expr {double([[$block getDieArea] xMax]) / $units - $decision_strip_um / 2.0}]
set strip_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_strip_root]
$strip_root setLocation [expr {round($strip_x * $units)}] [expr {round($root_y * $units)}]
$strip_root setPlacementStatus PLACED
set strip_net [odb::dbNet_create $block clock_strip_registers]
$strip_net setSigType CLOCK
[$strip_root findITerm Y] connect $strip_net
dict for {name iterm} $strip_sinks {
    $iterm disconnect
    $iterm connect $strip_net
}
create_clock -name strip_registers -period [get_property [get_clocks clk] period] [get_pins clock_strip_root/Y]

# The kit estimates clock wires at 51 ohm/um, while the tree runs on M5 and above at about 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
record_figure trunk_sinks_moved [move_trunk_sinks]
delete_clock [get_clocks port_registers]
delete_clock [get_clocks strip_registers]
dict for {row root} $bank_roots { delete_clock [get_clocks bank_row_$row] }

# The port registers' tree reached the sample ports' valid registers of the far rows over leaf wires of up to
# 200 um, and their clock pins saw 136 ps of slew at TT against 60. On every net of the trees that has a
# register farther than 40 um from its driver, each group of its registers gets a BUFx4 of its own at the
# group's centre. Buffering only the far groups fixed the slew but put them 69 ps after the mean at SS.
set leaf_buffers 0
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend tree_nets $net }
}
foreach net $tree_nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $x $y $iterm]
    }
    if {$driver eq "" || ![llength $sinks]} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    set far 0
    foreach sink $sinks {
        lassign $sink x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 40 * $units} { incr far }
    }
    if {!$far} continue
    set group {}
    foreach sink [concat [lsort -integer -index 1 $sinks] [list {}]] {
        if {[llength $group] && ($sink eq "" || [lindex $sink 1] - [lindex $group end 1] > 20 * $units)} {
            set x 0
            set y 0
            set pins {}
            foreach member $group {
                incr x [lindex $member 0]
                incr y [lindex $member 1]
                set iterm [lindex $member 2]
                lappend pins [get_pins [[$iterm getInst] getName]/CLK]
            }
            set name clock_leaf_[incr leaf_buffers]
            insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $delay_cell \
                -location [list [expr {double($x) / [llength $group] / $units}] [expr {double($y) / [llength $group] / $units}]] \
                -buffer_name $name -net_name ${name}_net
            lappend created_clock_cells [driver_of [[lindex $group 0 2] getNet]]
            set group {}
        }
        if {$sink ne ""} { lappend group $sink }
    }
}
record_figure clock_leaf_buffers $leaf_buffers

# The tree builder's latency balance can leave more than one cell on the port's net (the macro tree's root
# and a delay chain to the register tree). They then share one root buffer, so that the delay stages below
# go ahead of the whole spine.
set spine_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} { lappend spine_loads $iterm }
}
if {![llength $spine_loads]} { error "clock: the port drives no cell after the spine's tree" }
if {[llength $spine_loads] == 1} {
    set spine_root [[lindex $spine_loads 0] getInst]
} else {
    set pins [lmap iterm $spine_loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -net [$clock_net getName] -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
        -location [list [expr {$root_x - 1.5}] $root_y] -buffer_name clock_spine_root -net_name clock_spine_root_net
    set spine_root [driver_of [[lindex $spine_loads 0] getNet]]
}
record_figure spine_root_loads [llength $spine_loads]
foreach gate $root_gates {
    [$gate findITerm CLK] connect $clock_net
}
[$port_root findITerm A] connect $clock_net
[$strip_root findITerm A] connect $clock_net
lappend created_clock_cells $port_root $strip_root

# The tile clocks run from their gates down the spine and east along the channel under each tile row to the
# tile's pin, one sink a net. They get repeaters at a fixed pitch along that path, and the nearer tiles get
# delay stages at the gate until every tile pin sees the farthest tile's arrival.
# The SLVT repeater at an 80 um pitch gave 0.56 ps/um at SS, against 0.78 for BUFx12 at 60 um.
set repeater BUFx12f_ASAP7_75t_SL
set repeater_pitch_um 80.0
proc tile_path {gate tile} {
    set units $::units
    lassign [[$gate findITerm GCLK] getAvgXY] ok gx gy
    lassign [[$tile findITerm $::tile_clock_pin] getAvgXY] ok px py
    set channel_y [expr {double([[$tile getBBox] yMin]) / $units - $::channel_um / 2.0}]
    return [list [list [expr {double($gx) / $units}] [expr {double($gy) / $units}]] \
        [list [expr {double($gx) / $units}] $channel_y] [list [expr {double($px) / $units}] $channel_y] \
        [list [expr {double($px) / $units}] [expr {double($py) / $units}]]]
}
proc point_along {path distance} {
    foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
        lassign $start x0 y0
        lassign $end x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length && $length > 0} {
            set t [expr {$distance / $length}]
            return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $path end]
}
proc path_length {path} {
    set total 0.0
    foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
        set total [expr {$total + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    }
    return $total
}

set tile_of_gate {}
set repeaters 0
dict for {lane tile} [tile_instances] {
    set net [[$tile findITerm $tile_clock_pin] getNet]
    set gate [driver_of $net]
    dict set tile_of_gate $lane $gate
    set path [tile_path $gate $tile]
    set length [path_length $path]
    set load_iterm [$tile findITerm $tile_clock_pin]
    set load [get_pins [$tile getName]/$tile_clock_pin]
    # The last repeater stands in the channel under the tile's pin, and the others at the pitch back towards
    # the gate. Counted from the gate instead, the last one stood up to 80 um from the pin, and the tile's
    # first two buffers, 24 and 81 um inside it, saw 128 and 138 ps slews in flat timing at SS: their
    # delays and derates grew on the two branches apart, and a path inside g_tile[8] read 7.6 ps worse
    # there than in the tile alone (runs/top-route-05).
    set last [expr {$length - $channel_um / 2.0}]
    set count [expr {int(floor(($last - 5.0) / $repeater_pitch_um)) + 1}]
    for {set k $count} {$k >= 1} {incr k -1} {
        lassign [point_along $path [expr {$last - ($count - $k) * $repeater_pitch_um}]] x y
        set name tile_clock_${lane}_$k
        insert_buffer -net [[$load_iterm getNet] getName] -load_pins $load -buffer_cell $repeater \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        set buffer [driver_of [$load_iterm getNet]]
        set load_iterm [$buffer findITerm A]
        set load [get_pins [$buffer getName]/A]
        incr repeaters
    }
    puts [format "clock: lane %2d tile clock path %.0f um, %d repeaters" $lane $length $count]
}
record_figure tile_clock_repeaters $repeaters

# The strip's root is fed along the row channel nearest the root, with repeaters at the tile clocks' pitch.
# They are LVT, like the spine's tree: with the tile clocks' SLVT repeaters the strip's registers came 38 ps
# before the spine's mean at SS and 21 ps after it at FF.
set channel_y 0.0
dict for {lane tile} [tile_instances] {
    set y [expr {double([[$tile getBBox] yMin]) / $units - $channel_um / 2.0}]
    if {$channel_y == 0.0 || abs($y - $root_y) < abs($channel_y - $root_y)} { set channel_y $y }
}
set path [list [list $root_x $root_y] [list $root_x $channel_y] [list $strip_x $channel_y] [list $strip_x $root_y]]
set load [get_pins clock_strip_root/A]
set load_iterm [$strip_root findITerm A]
set count [expr {int(ceil(([path_length $path] - 5.0) / $repeater_pitch_um))}]
for {set k $count} {$k >= 1} {incr k -1} {
    lassign [point_along $path [expr {5.0 + ($k - 1) * $repeater_pitch_um}]] x y
    set name clock_strip_feed_$k
    insert_buffer -net [[$load_iterm getNet] getName] -load_pins $load -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set buffer [driver_of [$load_iterm getNet]]
    lappend created_clock_cells $buffer
    set load_iterm [$buffer findITerm A]
    set load [get_pins [$buffer getName]/A]
}
set strip_head [$load_iterm getInst]
record_figure strip_feed_repeaters $count

# Each bank root is fed along the spine to its row's channel and east along it, with the strip feed's
# repeaters at the same pitch.
set bank_heads {}
set bank_feed_repeaters 0
dict for {row record} $bank_roots {
    lassign $record root x y
    [$root findITerm A] connect $clock_net
    lappend created_clock_cells $root
    set path [list [list $root_x $root_y] [list $root_x $y] [list $x $y]]
    set load [get_pins clock_bank_root_$row/A]
    set load_iterm [$root findITerm A]
    set count [expr {int(ceil(([path_length $path] - 5.0) / $repeater_pitch_um))}]
    for {set k $count} {$k >= 1} {incr k -1} {
        lassign [point_along $path [expr {5.0 + ($k - 1) * $repeater_pitch_um}]] px py
        set name clock_bank_feed_${row}_$k
        insert_buffer -net [[$load_iterm getNet] getName] -load_pins $load -buffer_cell BUFx12f_ASAP7_75t_L \
            -location [list $px $py] -buffer_name $name -net_name ${name}_net
        set buffer [driver_of [$load_iterm getNet]]
        lappend created_clock_cells $buffer
        set load_iterm [$buffer findITerm A]
        set load [get_pins [$buffer getName]/A]
        incr bank_feed_repeaters
    }
    dict set bank_heads $row [$load_iterm getInst]
}
record_figure bank_feed_repeaters $bank_feed_repeaters
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival_at {pin corner} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict size $found] != 1 || ![dict exists [lindex $found 1] $corner]} {
        error "clock: no single $corner arrival at [get_full_name $pin]: $found"
    }
    return [sta::time_sta_ui [dict get [lindex $found 1] $corner]]
}

proc tile_pin_arrival {tile corner} {
    return [arrival_at [get_pins [$tile getName]/$::tile_clock_pin] $corner]
}

# A delay stage goes in at the gate's output, ahead of the first repeater.
proc add_gate_stage {gate name} {
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    lassign [[$gate findITerm GCLK] getAvgXY] ok gx gy
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $::delay_cell \
        -location [list [expr {double($gx) / $::units + 1.0}] [expr {double($gy) / $::units}]] \
        -buffer_name $name -net_name ${name}_net
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getInst] }
    }
    error "clock: no stage behind [$gate getName]"
}

proc latest_tile_arrival {} {
    sta::worst_slack_cmd max
    set latest 0.0
    dict for {lane tile} [tile_instances] {
        set latest [expr {max($latest, [tile_pin_arrival $tile slow])}]
    }
    return $latest
}
set pad_stages 0
for {set round 0} {$round < 8} {incr round} {
    set latest [latest_tile_arrival]
    set added 0
    dict for {lane tile} [tile_instances] {
        set gap [expr {$latest - [tile_pin_arrival $tile slow]}]
        if {$gap < 20.0} continue
        for {set n 0} {$n < max(1, int($gap / 30.0))} {incr n} {
            add_gate_stage [dict get $tile_of_gate $lane] tile_clock_pad_${lane}_${round}_$n
            incr added
        }
    }
    if {!$added} break
    incr pad_stages $added
    estimate_parasitics -placement
}
record_figure tile_clock_pad_stages $pad_stages
sta::worst_slack_cmd max
dict for {lane tile} [tile_instances] {
    puts [format "clock: lane %2d tile pin arrival %.1f ps slow, %.1f ps fast" $lane \
        [tile_pin_arrival $tile slow] [tile_pin_arrival $tile fast]]
}

# the tile's own mean insertion, from its views
proc tile_insertion {corner} {
    set file $::tile_view_dir/mlse_tile_$corner.insertion
    if {![file exists $file]} { error "clock: no tile insertion figure at $file" }
    set handle [open $file]
    set insertion [string trim [read $handle]]
    close $handle
    return $insertion
}

# tile register arrival: the pin's arrival and the tile's own insertion, over every tile
proc tile_register_arrival {corner} {
    set total 0.0
    sta::worst_slack_cmd max
    dict for {lane tile} [tile_instances] {
        set total [expr {$total + [tile_pin_arrival $tile $corner] + [tile_insertion $corner]}]
    }
    return [expr {$total / [dict size [tile_instances]]}]
}

# A stage is taken out by moving its loads back to its input net.
# Lane stage branches. Each lane's stage takes a BUFx8 beside it, fed from the tile's pin net, and delay stages
# ahead of that buffer bring the stage's mean arrival to the mean of the tile's registers, the pin's arrival
# plus the tile's insertion, judged at the worse of SS and FF.
proc stage_offset {lane} {
    set tile [dict get [tile_instances] $lane]
    set offsets {}
    foreach corner {slow fast} {
        set total 0.0
        foreach iterm [dict get $::stage_pins $lane] {
            set total [expr {$total + [arrival_at [get_pins [[$iterm getInst] getName]/CLK] $corner]}]
        }
        set mean [expr {$total / [llength [dict get $::stage_pins $lane]]}]
        lappend offsets [expr {$mean - [tile_pin_arrival $tile $corner] - [tile_insertion $corner]}]
    }
    return $offsets
}
proc worse {offsets} {
    return [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}]
}

set stage_heads {}
dict for {lane tile} [tile_instances] {
    set x 0.0
    set y 0.0
    foreach iterm [dict get $stage_pins $lane] {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + double($ix) / $units}]
        set y [expr {$y + double($iy) / $units}]
    }
    set count [llength [dict get $stage_pins $lane]]
    set x [expr {$x / $count}]
    set y [expr {$y / $count - 0.54}]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] lane_stage_clock_$lane]
    $leaf setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block lane_stage_clock_${lane}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm [dict get $stage_pins $lane] { $iterm connect $leaf_net }
    [$leaf findITerm A] connect [[$tile findITerm $tile_clock_pin] getNet]
    lappend created_clock_cells $leaf
    dict set stage_heads $lane [list $leaf $x $y 0]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set branch_stages 0
set active [dict keys $stage_heads]
for {set round 0} {$round < 40 && [llength $active]} {incr round} {
    set trial {}
    foreach lane $active {
        lassign [dict get $stage_heads $lane] head x y stages
        set before [stage_offset $lane]
        # Both corners early by more than a few stages: add several at once.
        set count 1
        if {[lindex $before 0] < 0 && [lindex $before 1] < 0} {
            set count [expr {max(1, int(min(-[lindex $before 0], -[lindex $before 1]) / 40.0))}]
        }
        for {set n 0} {$n < $count} {incr n} {
            incr stages
            set name lane_stage_delay_${lane}_$stages
            insert_buffer -net [[[$head findITerm A] getNet] getName] -load_pins [get_pins [$head getName]/A] \
                -buffer_cell $delay_cell -location [list [expr {$x + 1.5}] [expr {$y - 0.27 * ($stages % 8)}]] \
                -buffer_name $name -net_name ${name}_net
            set previous $head
            set head [driver_of [[$previous findITerm A] getNet]]
            lappend created_clock_cells $head
            incr branch_stages
        }
        dict set stage_heads $lane [list $head $x $y $stages]
        dict set trial $lane [list $before $count $previous]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set next_active {}
    dict for {lane record} $trial {
        lassign $record before count previous
        set after [stage_offset $lane]
        if {$count == 1 && [worse $after] >= [worse $before]} {
            lassign [dict get $stage_heads $lane] head x y stages
            set created_clock_cells [lsearch -all -inline -not -exact $created_clock_cells $head]
            remove_stage $head
            dict set stage_heads $lane [list $previous $x $y [expr {$stages - 1}]]
            incr branch_stages -1
            continue
        }
        lappend next_active $lane
    }
    set active $next_active
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
record_figure lane_stage_delay_stages $branch_stages
sta::worst_slack_cmd max
set worst_stage 0.0
dict for {lane head} $stage_heads {
    lassign [stage_offset $lane] slow fast
    puts [format "clock: lane %2d stage branch %d stages, %+.1f ps slow, %+.1f ps fast from the tile's registers" \
        $lane [lindex $head 3] $slow $fast]
    set worst_stage [expr {max($worst_stage, abs($slow), abs($fast))}]
}
record_figure lane_stage_offset_worst_ps [format %.1f $worst_stage]

# mean arrival of the spine's registers, the port registers, the strip's and each bank row's (bank_ROW) at one
# corner, in ps. The lane stages and the early tap's sinks are balanced on their own and count in none.
proc register_means {corner} {
    set sums {spine 0.0 ports 0.0 strip 0.0}
    set counts {spine 0 ports 0 strip 0}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set name [full_name $pin]
        if {[string match *.u_lane_stage.* $name]} continue
        set instance [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[matches_name $::enable_register_pattern $instance] || $instance eq $::lockup_latch_name} continue
        if {[dict exists $::bank_registers $name]} {
            set group bank_[dict get $::bank_registers $name]
            if {![dict exists $sums $group]} {
                dict set sums $group 0.0
                dict set counts $group 0
            }
        } else {
            set group [expr {[dict exists $::strip_sinks $name] ? "strip" : ([dict exists $::port_registers $name] ? "ports" : "spine")}]
        }
        dict set sums $group [expr {[dict get $sums $group] + [dict get $corners $corner]}]
        dict incr counts $group
    }
    return [dict map {group sum} $sums { sta::time_sta_ui [expr {$sum / max(1, [dict get $counts $group])}] }]
}

# worst offset of the spine's mean arrival from the tiles' registers, over both corners
proc spine_offset {} {
    set worst 0.0
    foreach corner {slow fast} {
        set offset [expr {[dict get [register_means $corner] spine] - [tile_register_arrival $corner]}]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}

# worst offset of a group's mean arrival (ports or strip) from the spine's, over both corners
proc offset_from_spine {group} {
    set worst 0.0
    foreach corner {slow fast} {
        set means [register_means $corner]
        set offset [expr {[dict get $means $group] - [dict get $means spine]}]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}

# Delay stages go in between the port and a tree's root buffer while the offset that measure returns is
# negative. A stage that makes the worse of the two corners no better is taken out again.
proc add_head_stages {root measure name x y step} {
    set head [[[$root findITerm A] getNet] getName]
    set offset [{*}$measure]
    set stages 0
    while {$offset < 0 && $stages < 40} {
        incr stages
        insert_buffer -net $head -load_pins [get_pins [$root getName]/A] -buffer_cell $::delay_cell \
            -buffer_name ${name}_delay_$stages -net_name ${name}_link_$stages \
            -location [list $x [expr {$y + $stages * $step}]]
        set previous $root
        set root [driver_of [[$previous findITerm A] getNet]]
        estimate_parasitics -placement
        set next [{*}$measure]
        if {abs($next) >= abs($offset)} {
            remove_stage $root
            set root $previous
            incr stages -1
            break
        }
        set offset $next
    }
    return [list $root $stages $offset]
}

# The spine's tree is brought to the tiles' mean arrival.
record_figure spine_offset_before_ps [format %.1f [spine_offset]]
set spine_tree_root $spine_root
lassign [add_head_stages $spine_root spine_offset clock_spine [expr {$root_x - 3.0}] $root_y 0.27] spine_root stages offset

# When the spine is the later one, every tile clock gets a stage at its gate instead, and a round of them
# that leaves the worse corner no better is taken out again.
set late_stages 0
while {$offset > 20.0 && $late_stages < 10} {
    set added {}
    dict for {lane gate} $tile_of_gate {
        lappend added [add_gate_stage $gate tile_clock_late_${lane}_[expr {$late_stages + 1}]]
    }
    estimate_parasitics -placement
    set next [spine_offset]
    if {abs($next) >= abs($offset)} {
        foreach inst $added { remove_stage $inst }
        estimate_parasitics -placement
        break
    }
    incr late_stages
    set offset $next
}
estimate_parasitics -placement
record_figure spine_delay_stages $stages
record_figure tile_clock_late_stages $late_stages
record_figure spine_offset_after_ps [format %.1f $offset]

# The port registers' tree is then brought to the spine's mean arrival by stages of its own. Fed from the
# spine's chain instead, it came 27.6 ps late at FF after 16 of its stages and 27.8 ps early at SS after 15,
# since the wires to the east strip scale less between corners than the stages do.
record_figure port_offset_before_ps [format %.1f [offset_from_spine ports]]
lassign [add_head_stages $port_root {offset_from_spine ports} clock_port [expr {$root_x - 6.0}] $root_y -0.27] port_root port_stages \
    port_offset
estimate_parasitics -placement
record_figure port_delay_stages $port_stages
record_figure port_offset_after_ps [format %.1f $port_offset]

# the delay stages ahead of a tree's root buffer, from the head down
proc stages_above {head root} {
    set found {}
    set inst $head
    while {$inst ne $root} {
        lappend found $inst
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1} { error "clock: delay stage [$inst getName] drives [llength $loads] cells" }
        set inst [lindex $loads 0]
    }
    return $found
}
lappend created_clock_cells {*}[stages_above $port_root [$block findInst clock_port_root]]

# The strip's tree likewise, by stages ahead of its feed.
record_figure strip_offset_before_ps [format %.1f [offset_from_spine strip]]
set strip_feed $strip_head
lassign [add_head_stages $strip_head {offset_from_spine strip} clock_strip [expr {$root_x - 9.0}] $root_y 0.27] strip_head strip_stages \
    strip_offset
estimate_parasitics -placement
record_figure strip_delay_stages $strip_stages
record_figure strip_offset_after_ps [format %.1f $strip_offset]
lappend created_clock_cells {*}[stages_above $strip_head $strip_feed]

# Each bank row's tree leads the spine's mean by the lead, by stages ahead of its feed.
proc bank_offset {row} {
    set worst 0.0
    foreach corner {slow fast} {
        set means [register_means $corner]
        set offset [expr {[dict get $means bank_$row] - [dict get $means spine] + $::bank_row_lead_ps}]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}
set bank_stages 0
dict for {row head} $bank_heads {
    record_figure bank_${row}_offset_before_ps [format %.1f [bank_offset $row]]
    lassign [add_head_stages $head [list bank_offset $row] clock_bank_$row [expr {$root_x - 12.0 - 3.0 * $row}] $root_y 0.27] \
        new_head stages offset
    estimate_parasitics -placement
    lappend created_clock_cells {*}[stages_above $new_head $head]
    incr bank_stages $stages
    record_figure bank_${row}_offset_after_ps [format %.1f $offset]
}
record_figure bank_delay_stages $bank_stages

# Each row's tile reset register is on its bank copy's branch, which leads the spine's mean, but it launches
# into the tiles' rst_n, whose hold check is about 110 ps at FF. Led by the branch, it had five hold buffers
# (165 ps) put ahead of its whole tree by this stage's hold repair, for the tiles beside it, and read -51.8 ps
# of setup into g_tile[0] after the route stage. So BUFx4 stages go in ahead of its clock pin until it meets
# the spine's mean arrival less reset_lead_ps, judged at the worse corner.
# The register leaves the bank tree for the root's input first. Behind the root, the ECO stage's bank stages,
# which bring the copies' early registers to the window, delayed it too: in runs/top-views-02 the window
# stopped with the reset registers 47 to 54 ps late and the copies' valid registers 48 to 54 ps early, no cell
# left to swap at either end. The lead: the same run put them 33 to 37 ps later against the window's mean once
# routed than this stage did against the spine's.
proc reset_offset {reset} {
    sta::worst_slack_cmd max
    set pin [get_pins [$reset getName]/CLK]
    set worst 0.0
    foreach corner {slow fast} {
        set target [expr {[dict get [register_means $corner] spine] - $::reset_lead_ps}]
        set offset [expr {[arrival_at $pin $corner] - $target}]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}
set reset_stages 0
for {set row 0} {$row < $tile_rows} {incr row} {
    set reset [instance_named "$reset_register_prefix.g_row\[$row\].row_rst_n_reg"]
    lassign [$reset getLocation] reset_x reset_y
    set root [$block findInst clock_bank_root_$row]
    if {$root eq "NULL"} { error "clock: no clock_bank_root_$row" }
    set clock_iterm [$reset findITerm CLK]
    set tree_net [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect [[$root findITerm A] getNet]
    set loads 0
    foreach iterm [$tree_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {!$loads} { remove_stage [driver_of $tree_net] }
    estimate_parasitics -placement
    set offset [reset_offset $reset]
    record_figure reset_${row}_offset_before_ps [format %.1f $offset]
    set stages 0
    while {$offset < 0 && $stages < 12} {
        incr stages
        set name clock_reset_${row}_$stages
        set clock_iterm [$reset findITerm CLK]
        insert_buffer -net [[$clock_iterm getNet] getName] -load_pins [get_pins [$reset getName]/CLK] \
            -buffer_cell $delay_cell -location [list [expr {double($reset_x) / $units}] \
            [expr {double($reset_y) / $units + 0.27 * $stages}]] -buffer_name $name -net_name ${name}_net
        set reset_stage [driver_of [$clock_iterm getNet]]
        estimate_parasitics -placement
        set next [reset_offset $reset]
        if {abs($next) >= abs($offset)} {
            remove_stage $reset_stage
            estimate_parasitics -placement
            incr stages -1
            break
        }
        lappend created_clock_cells $reset_stage
        set offset $next
    }
    incr reset_stages $stages
    record_figure reset_${row}_offset_after_ps [format %.1f $offset]
}
record_figure reset_delay_stages $reset_stages
lappend created_clock_cells {*}[stages_above $spine_root $spine_tree_root]

# Early tap: a chain of delay stages from the port's net to the enable registers and their lockup latch,
# beside the root gates, until the registers see the clock the tap's lead ahead of the spine's mean at SS. The
# tap stays out of every balance above, so that each enable settles well ahead of its gate's next edge.
set tap_x 0.0
set tap_y 0.0
foreach iterm $tap_sinks {
    lassign [[$iterm getInst] getLocation] ix iy
    set tap_x [expr {$tap_x + double($ix) / $units}]
    set tap_y [expr {$tap_y + double($iy) / $units}]
}
set tap_x [expr {$tap_x / [llength $tap_sinks]}]
set tap_y [expr {$tap_y / [llength $tap_sinks]}]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clock_early_tap]
$tap setLocation [expr {round(($tap_x + 1.5) * $units)}] [expr {round($tap_y * $units)}]
$tap setPlacementStatus PLACED
set tap_net [odb::dbNet_create $block clock_early_tap_net]
$tap_net setSigType CLOCK
[$tap findITerm Y] connect $tap_net
foreach iterm $tap_sinks { $iterm connect $tap_net }
[$tap findITerm A] connect $clock_net
lappend created_clock_cells $tap

proc tap_arrival {corner} {
    set total 0.0
    foreach iterm $::tap_sinks {
        set total [expr {$total + [arrival_at [get_pins [[$iterm getInst] getName]/CLK] $corner]}]
    }
    return [expr {$total / [llength $::tap_sinks]}]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set tap_stages 0
# The tap leads the spine registers' mean at SS by 223 ps, as 500 ps does 723 ps in the enable budget. Held to
# the spine rather than to the root, it keeps both halves of the enable path when the spine's latency moves.
set early_tap_lead_ps 223
set tap_target [expr {[dict get [register_means slow] spine] - $early_tap_lead_ps}]
record_figure early_tap_target_ps [format %.1f $tap_target]
for {set round 0} {$round < 40} {incr round} {
    set gap [expr {$tap_target - [tap_arrival slow]}]
    if {$gap < 10.0} break
    for {set n 0} {$n < max(1, int($gap / 40.0))} {incr n} {
        incr tap_stages
        set name clock_early_tap_delay_$tap_stages
        insert_buffer -net [[[$tap findITerm A] getNet] getName] -load_pins [get_pins [$tap getName]/A] \
            -buffer_cell $delay_cell -location [list [expr {$tap_x + 3.0}] [expr {$tap_y + 0.27 * ($tap_stages % 12)}]] \
            -buffer_name $name -net_name ${name}_net
        set tap [driver_of [[$tap findITerm A] getNet]]
        lappend created_clock_cells $tap
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
record_figure early_tap_stages [expr {$tap_stages + 1}]
record_figure early_tap_arrival_ps [format %.1f [tap_arrival slow]]
record_figure early_tap_arrival_fast_ps [format %.1f [tap_arrival fast]]

estimate_parasitics -placement
record_figure spine_arrival_ps [format %.1f [dict get [register_means slow] spine]]
record_figure tile_register_arrival_ps [format %.1f [tile_register_arrival slow]]
record_figure spine_arrival_fast_ps [format %.1f [dict get [register_means fast] spine]]
record_figure tile_register_arrival_fast_ps [format %.1f [tile_register_arrival fast]]

# port registers from the mean arrival of all the top's registers, as sign-off measures them
foreach corner {slow fast} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set mean [expr {[tcl::mathop::+ {*}[lmap {pin corners} $latencies { dict get $corners $corner }]] / [dict size $latencies]}]
    set worst 0.0
    dict for {pin corners} $latencies {
        if {![dict exists $port_registers [full_name $pin]]} continue
        set worst [expr {max($worst, abs([dict get $corners $corner] - $mean))}]
    }
    record_figure port_register_offset_${corner}_ps [format %.1f [sta::time_sta_ui $worst]]
}

# Repair must leave the clock cells of this script alone: setup repair once cloned the port tree's root
# buffer and left the copy's input open, which cut the clock of 60 decision port registers.
set kept_cells {}
set kept_nets {}
foreach inst $created_clock_cells {
    lappend kept_cells [get_cells [$inst getName]]
    lappend kept_nets [get_nets [[[$inst findITerm Y] getNet] getName]]
}
set_dont_touch $kept_cells
set_dont_touch $kept_nets
record_figure clock_cells_kept_from_repair [llength $kept_cells]
check_register_clocks "the tree"
detailed_placement
check_register_clocks "legal placement of the tree"

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/$stage.skew.txt

repair_timing -setup -setup_margin 0 -sequence unbuffer,sizeup,swap,buffer,clone,split,vt_swap
check_register_clocks "setup repair"

# The hold margin covers flat timing across the tile boundary, which the views alone do not show. Port paths
# get 20 ps more, as a larger hold uncertainty on the port registers' clock pins during the repair, since
# routing took about 20 ps of hold from them.
set port_clock_pins [dict values $port_registers]
set_clock_uncertainty -hold 28 $port_clock_pins
repair_timing -hold -hold_margin 10
unset_clock_uncertainty -hold $port_clock_pins
check_register_clocks "hold repair"
detailed_placement
record_figure row_channel_moves [move_cells_to_row_channels]
detailed_placement
check_placement -verbose
record_figure clock_pins_checked [check_register_clocks "the last legal placement"]

report_design_state
report_top_state
report_timing_state
save_stage
