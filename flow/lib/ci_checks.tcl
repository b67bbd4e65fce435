# Checks of a placed database for CI: constraints, unconstrained endpoints, macros and supplies
source flow/lib/flow.tcl

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

source flow/lib/read_design.tcl
if {[info exists ::env(CHECK_SDC)]} { set sdc_file $::env(CHECK_SDC) }
read_kit_liberty
read_design_file $::env(CHECK_DB)
set_cell_choices
set block [ord::get_db_block]

# constraints, where a name that matches nothing is an error
if {[catch {read_constraints} message]} {
    fail "constraints: $message"
} else {
    set report $report_dir/ci_check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
    set handle [open $report]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[llength $lines] && [lindex $lines 0] ne ""} {
        fail "timing setup: [llength $lines] lines in $report, first: [lindex $lines 0]"
    } else {
        puts "pass timing setup: every endpoint constrained, every register clocked, no loop"
    }
}

# macros: placed, inside the core, in a legal orientation and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { fail "macro $name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} { fail "macro $name is turned to [$inst getOrient]" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "pass macros: [llength $macros] checked"

# supplies: every supply pin on VDD or VSS, and each grid in one piece
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $loose]} {
    fail "supplies: [llength $loose] supply pins off VDD and VSS, first [lrange $loose 0 4]"
} else {
    puts "pass supplies: every supply pin on VDD or VSS"
}
# Cells are not on rows before detailed placement, so the grid check covers the grid's own shapes.
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "supplies: no net $net"
    } elseif {[catch {check_power_grid -net $net -floorplanning} connected] || $connected != 1} {
        fail "supplies: grid $net is not connected ($connected)"
    } else {
        puts "pass supplies: grid $net in one piece"
    }
}

if {[llength $failures]} {
    puts "ci checks: [llength $failures] failed"
    exit 1
}
puts "ci checks: all passed"
