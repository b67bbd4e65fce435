# ASAP7 files and cell choices, read in place from the installed kit

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t

# Vt flavours by cell name suffix
set kit_flavours {L LVT SL SLVT R RVT}

proc kit_cell_lef {flavour} {
    return $::kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# corner SS is 0.63 V and 100 C, corner FF 0.77 V and 25 C
proc kit_liberty {corner flavour} {
    set vt [dict get $::kit_flavours $flavour]
    set files {}
    foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
        lappend files $::kit_lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib$suffix
    }
    return $files
}

proc kit_flavour_of {cell_name} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell_name -> flavour]} { return "" }
    return $flavour
}

# The fractional-drive cells are the kit's own don't-use list, kept to ease pin access. DFFHQx4 and DFFLQx4
# have no scan twin, so every flop must map to DFFHQN or DFFLQN for the scan swap.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# The kit's RVT FF view of these cells lacks arcs that its SS view has, so hold at the fast corner would go
# unseen through them.
lappend kit_dont_use HAxp5_ASAP7_75t_R XNOR2*_ASAP7_75t_R XOR2*_ASAP7_75t_R

# Flops and clock gates stay on the base Vt, so that clock-to-output and the gates' delays are alike in every branch.
set kit_fixed_vt {SDF*_ASAP7_75t_SL SDF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_R}

# synthesis also keeps clock gates and scan flops out, which only the RTL and the scan swap place
set kit_synth_dont_use [concat $kit_dont_use {SDF* ICG*}]

# flops and their scan twins
set kit_scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_buffer {BUFx2_ASAP7_75t_L A Y}
set kit_port_driver BUFx4_ASAP7_75t_L
set kit_row_height 0.270
set kit_site_width 0.054
