# Netlist and extracted parasitics of one level's database, for the timing checks in sta

source flow/lib/kit.tcl
set_thread_count $::env(THREADS)

set database $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set name $::env(VIEW_NAME)
file mkdir $view_dir
file delete -force $view_dir/$name.v $view_dir/$name.spef $view_dir/$name.source

if {![file exists $database]} {
    puts "FAIL views: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Fill, decap, tap and endcap cells have no signal pin and no timing view, so the netlist leaves them out.
# A hardened block keeps its instances, since the tile's own netlist takes their place in sta.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} continue
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}

source scripts/parasitics.tcl
rename_clashing_nets $block
write_verilog -remove_cells $physical $view_dir/$name.v

# Only a routed database has wires to extract. A placed one gets no SPEF, so every check that reads the
# views fails on the missing file instead of timing without wires.
set signal 0
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal
    if {[$net getWire] ne "NULL"} { incr wired }
}
if {$wired} {
    source flow/eco/eco.tcl
    extract_routed $view_dir/$name.spef 0
}

# The checks print where their views came from.
set handle [open $view_dir/$name.source w]
puts $handle "database [file normalize $database]"
puts $handle "signal_nets $signal"
puts $handle "routed_nets $wired"
puts $handle "spef [expr {$wired ? "extracted" : "none"}]"
close $handle
puts "views: $name from $database, $wired of $signal signal nets routed"
