# RTL sources of a level, in reading order; run by tclsh it prints them for make

proc rtl_sources {patterns} {
    set sources {}
    foreach pattern $patterns {
        set matches [lsort [glob -nocomplain $pattern]]
        if {![llength $matches]} { error "no RTL file matches $pattern" }
        foreach file $matches {
            if {$file ni $sources} { lappend sources $file }
        }
    }
    return $sources
}

proc level_rtl_patterns {level} {
    if {[info exists ::env(RTL_FILES)] && [string trim $::env(RTL_FILES)] ne ""} {
        return $::env(RTL_FILES)
    }
    set settings [interp create -safe]
    $settings invokehidden source flow/$level/synth.tcl
    set patterns [$settings eval {set rtl_files}]
    interp delete $settings
    return $patterns
}

if {[info exists argv0] && [file tail $argv0] eq "rtl_files.tcl"} {
    if {[catch {puts [join [rtl_sources [level_rtl_patterns $::env(FLOW_LEVEL)]] " "]} message]} {
        puts "RTL_LIST_ERROR: $message"
        exit 1
    }
}
