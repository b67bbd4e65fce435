# mlse_top global placement of the spine and the east strip around the fixed tiles, and the top's scan chains
source flow/lib/flow.tcl
source flow/scan/stitch_chain.tcl
source flow/mlse_top/top.tcl
open_top_stage 4_power

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip_start [expr {[$die xMax] - round($decision_strip_um * $units)}]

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
    if {[dict exists $strip_cells $inst]} {
        $strip_group addInst $inst
    } else {
        $spine_group addInst $inst
    }
}
record_figure strip_group_cells [llength [$strip_group getInsts]]
record_figure spine_group_cells [llength [$spine_group getInsts]]

global_placement -density $place_density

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
