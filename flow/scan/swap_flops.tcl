# Scan swap: every flop becomes its scan twin, with the scan enable on its SE pin

# twins is the kit's list of flop and scan flop base names; an instance whose name matches one of the exempt
# patterns keeps its flop. Returns the number of swapped flops.
proc swap_scan_flops {twins exempt enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_term [$block findBTerm $enable_port]
    if {$enable_term eq "NULL"} { error "scan swap: no port $enable_port" }
    set enable_net [$enable_term getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $enable_port]
        $enable_term connect $enable_net
    }

    set swapped 0
    set kept {}
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base flavour]} continue
        if {![regexp {^(DFF|DHL|DLL)} $base]} continue
        set name [$inst getName]
        set exempted 0
        foreach pattern $exempt {
            if {[string match $pattern $name]} { set exempted 1 }
        }
        if {$exempted} {
            lappend kept $name
            continue
        }
        if {![dict exists $twins $base]} {
            lappend unknown "$name ([$master getName])"
            continue
        }
        set twin [$db findMaster [dict get $twins $base]_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} { error "scan swap: no master for the twin of [$master getName]" }

        # swapMaster refuses masters with other pins, so the twin replaces the flop under the same name, with
        # CLK, D and QN on their old nets.
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }

    if {[llength $unknown]} {
        error "scan swap: flops without a scan twin: [join [lrange $unknown 0 19] {, }]"
    }
    foreach pattern $exempt {
        set hits [lsearch -all -glob $kept $pattern]
        if {![llength $hits]} { error "scan swap: exempt pattern $pattern matches no flop" }
    }
    puts "scan swap: $swapped flops swapped, [llength $kept] kept without scan: $kept"
    return $swapped
}
