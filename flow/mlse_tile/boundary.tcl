# Clock insertion of the tile's boundary registers at one corner, for the top's clock window: the earliest,
# mean and latest arrival from the tile's clock pin, in ps, on the parasitics that the views were written with.
# VIEW_STAGE, VIEW_CORNER, VIEW_DIR and VIEW_PROPAGATED come from make, as for the views, which come first.
#
# The boundary registers are those that the top's clock report counts on the tile's side: the end of every path
# from an input, and the start of the worst path to each output. Each of the 12 tiles has the same ones, so
# the top takes its tiles' registers as the tile pin's arrival plus these figures.

source flow/mlse_tile/view_session.tcl
set spef $view_dir/mlse_tile_$corner.spef
if {![file exists $spef]} { error "boundary: no parasitics at $spef; make tile-views writes them" }
read_spef $spef
if {!$clock_tree_built} { error "boundary: the figures need the built tree (VIEW_PROPAGATED=1)" }

set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} { lappend inputs $port }
}
set clock_pins {}
foreach end [find_timing_paths -from $inputs -to [all_registers -data_pins] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_pins -quiet [get_full_name [[$end pin] instance]]/CLK]
    if {[llength $pin]} { dict set clock_pins [get_full_name $pin] $pin }
}
set from_inputs [dict size $clock_pins]
# A register may be both behind an input and ahead of an output, so the outputs' count is its own.
set to_outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [[[$end path] start_path] pin]
    if {[$start is_top_level_port]} continue
    set pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
    if {[llength $pin]} {
        dict set clock_pins [get_full_name $pin] $pin
        dict set to_outputs [get_full_name $pin] 1
    }
}
puts "boundary: [dict size $clock_pins] registers, $from_inputs behind the inputs, [dict size $to_outputs] ahead of the outputs"
if {$from_inputs == 0 || [dict size $to_outputs] == 0} {
    error "boundary: the registers behind the inputs ($from_inputs) or ahead of the outputs ([dict size $to_outputs]) were not found"
}

set latencies [dict get [::clock_arrival::latencies] clk]
set times {}
dict for {name pin} $clock_pins {
    if {![dict exists $latencies $pin]} { error "boundary: $name has no clock arrival" }
    lappend times [sta::time_sta_ui [lindex [dict values [dict get $latencies $pin]] 0]]
}
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set handle [open $view_dir/mlse_tile_$corner.boundary w]
puts $handle [format "registers %d low %.2f mean %.2f high %.2f" [llength $times] $low $mean $high]
close $handle
puts [format "boundary: %s, %d registers, %.2f to %.2f ps, mean %.2f ps" $corner [llength $times] $low $high $mean]
