# Netlist and parasitics of one level's database for the idle-power check

source flow/lib/kit.tcl
set_thread_count $::env(POWER_THREADS)
set out $::env(POWER_OUT)
file mkdir [file dirname $out]
file delete -force $out.v $out.spef $out.figures

read_db $::env(POWER_DB)
set block [ord::get_db_block]

# Taps, fill and decaps have no Liberty view and no signal pin, so the netlist goes without them.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        lappend physical $master
    }
}
set physical [lsort -unique $physical]

# Verilator refuses a net that has the name of an instance (the scan enable tree has one), so such a net is
# renamed in this session before anything is written. The database on disk is not changed.
set instance_names {}
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instance_names $name]} {
        $net rename ${name}_net
        puts "net $name renamed ${name}_net"
    }
}

write_verilog -remove_cells $physical $out.v

# placement and routing
set placed 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} continue
    incr cells
    if {[$inst isPlaced]} { incr placed }
}
set routed 0
set signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal
    if {[$net getWire] ne "NULL"} { incr routed }
}

set figures [open $out.figures w]
puts $figures "database $::env(POWER_DB)"
puts $figures "cells $cells"
puts $figures "placed $placed"
puts $figures "signal_nets $signal"
puts $figures "routed_nets $routed"

# A database without wires has its parasitics estimated from placement, and one without placement gets
# none. The summary fails both, since the check is defined on the routed databases.
if {$routed > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out.spef
    puts $figures "parasitics extracted"
} elseif {$placed == $cells && $cells > 0} {
    foreach flavour {L SL R} {
        foreach file [kit_liberty TT $flavour] {
            read_liberty $file
        }
    }
    foreach file [split [string trim $::env(POWER_EXTRA_LIBS)]] {
        read_liberty $file
    }
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $out.spef
    puts $figures "parasitics estimated"
} else {
    puts $figures "parasitics none"
}
close $figures
