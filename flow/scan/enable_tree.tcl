# Scan enable tree built by location: a root buffer, one buffer a stripe and one a group of nearby flops

proc enable_buffer {block master name x y input output} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc centre_of {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Every scan flop's SE moves from the port's net to its group's buffer. Stripes are those of the chain, and a
# group is a run of flops along its stripe.
proc build_enable_tree {enable_port stripe_um group_size} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set stripe [expr {int($stripe_um * $units)}]
    set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
    set stripe_master [$db findMaster BUFx12f_ASAP7_75t_L]
    set root_master [$db findMaster BUFx16f_ASAP7_75t_L]

    set port [$block findBTerm $enable_port]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "enable tree: no net on port $enable_port" }
    set port_net [$port getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "SE" || [[[$iterm getInst] getMaster] findMTerm SI] eq "NULL"} {
            error "enable tree: $enable_port also drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign [[$iterm getInst] getLocation] x y
        set column [expr {($x - [$core xMin]) / $stripe}]
        lappend loads [list $column [expr {$column % 2 ? -$y : $y}] $x $y $iterm]
    }
    if {![llength $loads]} { error "enable tree: $enable_port drives no scan flop" }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $loads]]]

    # groups, each on a leaf buffer at its centre
    set stripes {}
    set count 0
    while {$count < [llength $loads]} {
        set column [lindex $loads $count 0]
        set group {}
        while {$count < [llength $loads] && [lindex $loads $count 0] == $column && [llength $group] < $group_size} {
            lappend group [lindex $loads $count]
            incr count
        }
        dict lappend stripes $column $group
    }

    set root_net [odb::dbNet_create $block ${enable_port}_root]
    set leaves 0
    dict for {column groups} $stripes {
        set stripe_net [odb::dbNet_create $block ${enable_port}_stripe_$column]
        set leaf_points {}
        set index 0
        foreach group $groups {
            set points {}
            foreach load $group {
                lappend points [lrange $load 2 3]
            }
            lassign [centre_of $points] x y
            set leaf_net [odb::dbNet_create $block ${enable_port}_leaf_${column}_$index]
            foreach load $group {
                set iterm [lindex $load 4]
                $iterm disconnect
                $iterm connect $leaf_net
            }
            enable_buffer $block $leaf_master ${enable_port}_leaf_${column}_$index $x $y $stripe_net $leaf_net
            lappend leaf_points [list $x $y]
            incr index
            incr leaves
        }
        lassign [centre_of $leaf_points] x y
        enable_buffer $block $stripe_master ${enable_port}_stripe_$column $x $y $root_net $stripe_net
    }

    # The root stands above the port, at the bottom of the core.
    set port_box [$port getBBox]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    enable_buffer $block $root_master ${enable_port}_root $x [$core yMin] $port_net $root_net

    puts "enable tree: [llength $loads] scan flops on $leaves leaf buffers in [dict size $stripes] stripes"
}
