# mlse_top global placement of the spine and the east strip around the fixed tiles, and the top's scan chains
source flow/lib/flow.tcl
source flow/scan/stitch_chain.tcl
source flow/mlse_top/top.tcl
open_top_stage 4_power

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip_start [expr {[$die xMax] - round($decision_strip_um * $units)}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set die_height [expr {double([$die dy]) / $units}]
set die_width [expr {double([$die dx]) / $units}]
set tiles [tile_instances]
proc tile_box_um {tile} {
    set box [$tile getBBox]
    set units $::units
    return [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# Reset registers, one a region: the synchronizer and the spine's register beside rst_n, each row's port
# register in the row's band of the spine, and the strip's at mid-height in the strip. Each row's tile register
# goes with the row's bank copy, below. The enable reset register sits at the clock root already.
set reset_box [[$block findBTerm $reset_port] getBBox]
set reset_y [expr {([$reset_box yMin] + [$reset_box yMax]) / 2.0 / $units}]
set offset 0
foreach register [concat [instances_matching $reset_sync_pattern] [instance_named $reset_register_prefix.spine_rst_n_reg]] {
    place_cell_near $register [expr {$core_margin_um + 2.0 + $offset}] $reset_y
    set offset [expr {$offset + 2.0}]
}
for {set row 0} {$row < $tile_rows} {incr row} {
    lassign [tile_box_um [dict get $tiles [expr {$row * $tile_columns}]]] x_low y_low x_high y_high
    place_cell_near [instance_named "$reset_register_prefix.g_row\[$row\].port_rst_n_reg"] \
        [expr {$spine_width_um / 2.0}] [expr {($y_low + $y_high) / 2.0}]
}
place_cell_near [instance_named $reset_register_prefix.strip_rst_n_reg] \
    [expr {$die_width - $decision_strip_um / 2.0}] [expr {$die_height / 2.0}]

# Lane stages: each flop in the channel under its tile, below the tile pin it drives, a few rows clear of the
# tile's halo. The stage's other cells are left to the placer outside the fences, so that they follow.
set lane_stage_cells {}
set stage_pins {lane_valid_reg lane_valid lane_window_start_reg lane_window_start lane_swap_reg bank_swap}
dict for {lane tile} $tiles {
    lassign [tile_box_um $tile] x_low y_low
    set placed 0
    foreach inst [instances_matching [format $lane_stage_pattern $lane]] {
        dict set lane_stage_cells $inst $lane
        if {![is_flop [$inst getMaster]]} continue
        set register [lindex [split [plain_name $inst] .] end]
        if {[regexp {^lane_data\[([0-9]+)\]_reg$} $register -> bit]} {
            set pin_name "lane_data\[$bit\]"
        } elseif {[dict exists $stage_pins $register]} {
            set pin_name [dict get $stage_pins $register]
        } else {
            error "global place: lane stage register [plain_name $inst] drives no known tile pin"
        }
        set pin [$tile findITerm $pin_name]
        if {$pin eq "NULL"} { error "global place: tile of lane $lane has no pin $pin_name" }
        lassign [$pin getAvgXY] ok pin_x pin_y
        place_cell_near $inst [expr {double($pin_x) / $units}] [expr {$y_low - $tile_halo_um - 1.35}]
        incr placed
    }
    if {$placed != 35} { error "global place: lane $lane has $placed stage registers, expected 35" }
}

# Synthesis names only the stage's flops. The inverter behind each flop's QN, which drives the tile pin, and the
# reset gates ahead of its D join the stage, so that neither is held in the spine, 500 um from the flop.
foreach flop [dict keys $lane_stage_cells] {
    set lane [dict get $lane_stage_cells $flop]
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            dict set lane_stage_cells $inst $lane
        }
    }
    set driver [driver_of [[$flop findITerm D] getNet]]
    if {$driver eq "" || [regexp {^(INV|BUF)} [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} continue
    set only 1
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $lane_stage_cells [$iterm getInst]]} { set only 0 }
    }
    if {$only} { dict set lane_stage_cells $driver $lane }
}
record_figure lane_stage_cells [dict size $lane_stage_cells]

# the buffers and inverters that a cell's outputs reach through buffers and inverters alone
proc buffer_cone {inst} {
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set next [$load getInst]
                if {![$load isInputSignal] || [dict exists $found $next]} continue
                if {![regexp {^(INV|BUF)} [[$next getMaster] getName]]} continue
                dict set found $next 1
                lappend queue $next
            }
        }
    }
    return [dict keys $found]
}

# Bank bus row copies: each row's gate and registers in the row's channel, half way between the bank pins of
# its first and last tile, so that no tile's bank pins lie more than about half a row from their registers.
# The inverters behind the registers' outputs are left to the placer outside the fences, as at the lane
# stages; the reset gate ahead of the valid registers serves all rows and stays in the spine.
# The row's tile reset register goes with them, on their clock branch (flow/mlse_top/clock.tcl). At the mouth
# of the channel it was 490 um from the rst_n pin of the row's last tile, and that run took 420 ps at SS from
# its clock pin to the pin; the path into g_tile[3] was the top's worst in flat timing (runs/top-views-01).
# From the middle of the row no rst_n pin is more than about 240 um away.
set bank_cells {}
set bank_flops 0
set reset_cones {}
# The reset register takes the largest drive of its flop before it is fixed: resize grew it in place to x2 to
# x4, and beside the copy's fixed registers the larger cell overlapped them.
dict for {row members} [bank_row_members] {
    set reset [instance_named "$reset_register_prefix.g_row\[$row\].row_rst_n_reg"]
    set largest [regsub {x[0-9]+_} [[$reset getMaster] getName] x4_]
    if {[[ord::get_db] findMaster $largest] eq "NULL"} { error "global place: no cell $largest for [plain_name $reset]" }
    $reset swapMaster [[ord::get_db] findMaster $largest]
    lappend members $reset
    set xs {}
    foreach lane [list [expr {$row * $tile_columns}] [expr {($row + 1) * $tile_columns - 1}]] {
        foreach iterm [[dict get $tiles $lane] getITerms] {
            if {![regexp {^bank_(data|index|valid)} [[$iterm getMTerm] getName]]} continue
            lassign [$iterm getAvgXY] ok x y
            lappend xs [expr {double($x) / $units}]
        }
    }
    if {![llength $xs]} { error "global place: the tiles of row $row have no bank pins" }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lassign [tile_box_um [dict get $tiles [expr {$row * $tile_columns}]]] x_low y_low
    set centre_y [expr {$y_low - $channel_um / 2.0}]
    foreach inst $members {
        place_cell_near $inst $centre_x $centre_y
        dict set bank_cells $inst $row
        if {[is_flop [$inst getMaster]]} { incr bank_flops }
    }
    foreach inst $members {
        if {![is_flop [$inst getMaster]]} continue
        foreach pin {QN Q} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set cell [$load getInst]
                if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
                    dict set bank_cells $cell $row
                }
            }
        }
    }
    # The reset register reaches its tile pins through a buffer and the inverters behind it, and they go in a
    # fence of their own beside it. In the spine's fence, the inverter ahead of the tile pins stayed at the
    # spine's edge, and resize read -40.6 ps into g_tile[3] over two 300 um runs; left to the placer, it went
    # west to the loads that share its buffer, the lane stage of tile 0, and the run into g_tile[3] went 230 um
    # west and 430 um back east (0.8 ps after resize).
    dict set reset_cones $row [list [buffer_cone $reset] $centre_x $centre_y]
    foreach cell [buffer_cone $reset] { dict set bank_cells $cell $row }
    puts [format "global place: bank row %d, %d cells at (%.1f, %.1f)" $row [llength $members] $centre_x $centre_y]
}
record_figure bank_row_flops $bank_flops
record_figure bank_row_cells [dict size $bank_cells]

# East strip cells: the cells that drive the decision ports, and every cell that feeds only east strip cells,
# which takes in the decision port registers behind their output inverters.
set strip_cells {}
foreach term [$block getBTerms] {
    if {![string match $decision_port_pattern [$term getName]]} continue
    foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isOutputSignal]} { dict set strip_cells [$iterm getInst] 1 }
    }
}
set grown 1
while {$grown} {
    set grown 0
    foreach inst [dict keys $strip_cells] {
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set net [$input getNet]
            if {[llength [$net getBTerms]]} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                if {[dict exists $strip_cells $cell] || [[$cell getMaster] isBlock]} continue
                set only 1
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![dict exists $strip_cells [$load getInst]]} { set only 0 }
                }
                if {$only} {
                    dict set strip_cells $cell 1
                    set grown 1
                }
            }
        }
    }
}
set strip_flops 0
foreach inst [dict keys $strip_cells] {
    if {[is_flop [$inst getMaster]]} { incr strip_flops }
}
if {!$strip_flops} { error "global place: no register drives a port matching $decision_port_pattern" }
record_figure strip_flops $strip_flops

# The top's logic belongs in the spine and the east strip, so global placement runs inside two fences. They
# come off again afterwards, because a fence also keeps out every buffer that repair and the clock tree add
# later, and those must go both into the spine and out on the long runs in the channels.
set spine_region [odb::dbRegion_create $block spine]
odb::dbBox_create $spine_region [$die xMin] [$die yMin] [expr {round($spine_width_um * $units)}] [$die yMax]
$spine_region setRegionType EXCLUSIVE
set spine_group [odb::dbGroup_create $spine_region spine]
set strip_region [odb::dbRegion_create $block strip]
odb::dbBox_create $strip_region $strip_start [$die yMin] [$die xMax] [$die yMax]
$strip_region setRegionType EXCLUSIVE
set strip_group [odb::dbGroup_create $strip_region strip]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    if {[dict exists $lane_stage_cells $inst] || [dict exists $bank_cells $inst]} continue
    if {[dict exists $strip_cells $inst]} {
        $strip_group addInst $inst
    } else {
        $spine_group addInst $inst
    }
}
record_figure strip_group_cells [llength [$strip_group getInsts]]
record_figure spine_group_cells [llength [$spine_group getInsts]]

set reset_fences {}
dict for {row cone} $reset_cones {
    lassign $cone cells x y
    set region [odb::dbRegion_create $block reset_row_$row]
    odb::dbBox_create $region [expr {round(($x - $reset_fence_um / 2.0) * $units)}] \
        [expr {round(($y - $channel_um / 2.0 + 1.0) * $units)}] [expr {round(($x + $reset_fence_um / 2.0) * $units)}] \
        [expr {round(($y + $channel_um / 2.0 - 1.0) * $units)}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region reset_row_$row]
    foreach cell $cells { $group addInst $cell }
    lappend reset_fences $group $region
    puts "global place: reset cone of row $row, [llength $cells] cells in a fence at ([format %.1f $x], [format %.1f $y])"
}

global_placement -density $place_density

foreach {group region} $reset_fences {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

odb::dbGroup_destroy $spine_group
odb::dbGroup_destroy $strip_group
odb::dbRegion_destroy $spine_region
odb::dbRegion_destroy $strip_region

source flow/mlse_top/scan_chains.tcl

check_setup -unconstrained_endpoints
report_design_state
report_top_state
report_timing_state
save_stage
