# The timing model writer's reading of a written Liberty (flow/views/timing_model.tcl), on the cases in
# tests/cases/timing_model: the good case must give its arcs, and each bad case must stop with its reason.
#   tclsh scripts/timing_model_cases.tcl

source flow/views/timing_model.tcl
set dir tests/cases/timing_model
set failures 0

proc lines_of {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

set checks [timing_model_checks [lines_of $dir/good.lib] clk]
set expected {a {hold {rise 10.00000 fall 11.00000} setup {rise 20.00000 fall 21.00000}} {b[0]} {setup {rise -5.50000 fall -4.50000}}}
set found {}
dict for {pin roles} $checks {
    dict for {role edges} $roles {
        dict for {edge record} $edges { dict set found $pin $role $edge [lindex $record 1] }
    }
}
if {$found ne $expected} {
    puts "FAIL good.lib: read $found"
    incr failures
} else {
    puts "good.lib: 6 arcs read"
}

# Each bad case is the good one with one change, made here, and must stop with its reason.
set good [join [lines_of $dir/good.lib] "\n"]
set twice {    timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("22.00000");
        }
      }
    bus("b") \{}
set cases [list \
    falling [string map {"setup_rising;" "setup_falling;"} $good] "setup check on the falling edge" \
    related [regsub {related_pin : "clk";} $good {related_pin : "scan_clk";}] "check against scan_clk" \
    table [regsub {rise_constraint\(scalar\) \{\n          values\("-5} $good "rise_constraint(template_2) \{\n          values(\"-5"] "arc that is not scalar" \
    twice [regsub {    bus\("b"\) \{} $good $twice] "two setup rise arcs" \
    empty [join [lines_of $dir/empty.lib] "\n"] "no setup or hold arc"]
foreach {case text reason} $cases {
    if {$text eq $good} {
        puts "FAIL $case: the change did not apply"
        incr failures
    } elseif {![catch {timing_model_checks [split $text "\n"] clk} message]} {
        puts "FAIL $case: read without an error"
        incr failures
    } elseif {[string first $reason $message] < 0} {
        puts "FAIL $case: stopped for another reason: $message"
        incr failures
    } else {
        puts "$case: $message"
    }
}
if {$failures} {
    puts "timing-model-cases: FAIL, $failures cases"
    exit 1
}
puts "timing-model-cases: PASS"
