# Figures and verdict of a check's sessions, from their result files

set check [lindex $argv 0]
set failed 0
foreach file [lrange $argv 1 end] {
    set session [file rootname [file tail $file]]
    if {![file exists $file]} {
        puts "$check: FAIL $session: no result, the session did not start"
        incr failed
        continue
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set ended 0
    set failures 0
    foreach line $lines {
        switch -glob -- $line {
            "end*" { set ended 1 }
            "session *" - "sdc *" - "database *" {}
            "FAIL *" { incr failures; puts "$check: $session: $line" }
            default { puts "$check: $session: $line" }
        }
    }
    # A session that wrote no end line stopped early, by a crash, an error or the time-out.
    set code ""
    if {[file exists [file rootname $file].rc]} {
        set handle [open [file rootname $file].rc]
        set code [string trim [read $handle]]
        close $handle
    }
    if {!$ended} {
        puts "$check: FAIL $session: stopped before its end (exit code $code), see [file rootname $file].log"
        incr failures
    } elseif {$code ne "0" && !$failures} {
        puts "$check: FAIL $session: exit code $code without a failure line"
        incr failures
    }
    if {$failures} { incr failed }
}
set total [expr {$argc - 1}]
if {$failed} {
    puts "$check: FAIL, $failed of $total sessions failed"
    exit 1
}
puts "$check: PASS, $total sessions"
