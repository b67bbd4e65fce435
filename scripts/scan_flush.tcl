# Netlist of a database for the scan flush, without the cells that have no signal pins (taps, fill, decaps)
read_db $::env(SCAN_FLUSH_DB)

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}

# Verilog gives nets and instances one name space, and the scan enable tree names its root buffer after its
# net, which Icarus and Yosys reject. Such instances are renamed in this session only; the database is not
# written back.
set block [ord::get_db_block]
set renamed {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[$block findNet $name] ne "NULL"} {
        lappend renamed $name
        $instance rename ${name}_cell
    }
}
puts "scan flush netlist: instances named like a net, renamed here: [llength $renamed] $renamed"

write_verilog -remove_cells $physical $::env(SCAN_FLUSH_NETLIST)
puts "scan flush netlist: [llength [$block getInsts]] instances, masters left out: [lsort $physical]"
