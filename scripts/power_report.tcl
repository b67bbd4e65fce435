# Standard-cell power of one level's netlist for one simulated activity file, at the typical corner

source flow/lib/kit.tcl
set level $::env(POWER_LEVEL)

# typical corner, 0.7 V and 25 C
suppress_msg 1212
foreach flavour {L SL R} {
    foreach file [kit_liberty TT $flavour] {
        read_liberty $file
    }
}
foreach file [split [string trim $::env(POWER_EXTRA_LIBS)]] {
    read_liberty $file
}
read_verilog $::env(POWER_NETLIST)
link_design $level

# The committed constraints give the drivers and loads of the ports.
read_sdc $::env(POWER_SDC)
if {[file exists $::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
}

# clock tree, traced from the clk port through buffers, inverters and clock gates
set clock_cells {}
set nets [get_nets clk]
while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction==input"] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[dict exists $clock_cells $name]} continue
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $inst ref_name]]} continue
        dict set clock_cells $name 1
        foreach output [get_pins -of_objects $inst -filter "direction==output"] {
            lappend next [get_nets -of_objects $output]
        }
    }
    set nets $next
}

# OpenSTA gives every pin that a clock reaches the clock's full activity, whatever the simulation says, so a
# gated tile clock would toggle at idle. The clock is therefore replaced by a virtual one of the same period,
# which read_vcd needs, once the SDC has set the drivers and loads. Every pin of the tree then takes the
# simulation's activity.
set period [get_property [get_clocks clk] period]
foreach clock [all_clocks] {
    delete_clock $clock
}
create_clock -name clk -period $period
foreach port {scan_enable test_mode} {
    unset_case_analysis [get_ports $port]
}

# Instances without a kit cell (the tiles at the top) are costed at their own level.
set cells {}
set macro_pins 0
foreach inst [get_cells *] {
    if {[string match *_ASAP7_75t_* [get_property $inst ref_name]]} {
        lappend cells $inst
    } else {
        incr macro_pins [llength [get_pins -of_objects $inst]]
    }
}

set results [open $::env(POWER_RESULTS) w]
puts $results "level $level"
puts $results "clock_cells [dict size $clock_cells]"
puts $results "macros [expr {[llength [get_cells *]] - [llength $cells]}]"

set name $::env(POWER_NAME)
set path $::env(POWER_VCD)
if {![file readable $path]} {
    puts $results "missing $name $path"
    close $results
    exit
}
read_vcd -scope $::env(POWER_SCOPE) $path
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "report_activity_annotation gave no count of unannotated pins:\n$annotation"
}
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]} {
    set annotated 0
}
puts $results "annotated $name $annotated [expr {$annotated + $unannotated - $macro_pins}]"

# groups in W: internal, switching, leakage
foreach group {clock sequential combinational} {
    set sum($group) {0.0 0.0 0.0}
}
set scene [sta::cmd_scene]
foreach inst $cells {
    if {[dict exists $clock_cells [get_full_name $inst]]} {
        set group clock
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [get_property $inst ref_name]]} {
        set group sequential
    } else {
        set group combinational
    }
    set total {}
    foreach a $sum($group) b [lrange [sta::instance_power $inst $scene] 0 2] {
        lappend total [expr {$a + $b}]
    }
    set sum($group) $total
}
foreach group {clock sequential combinational} {
    puts $results "power $name $group $sum($group)"
}
close $results
