# SETTINGS
# The settings file is read as given, so that a copy can be judged against the same database.
proc read_settings {} {
    global settings
    set settings {}
    set handle [open $::env(SETTINGS_FILE)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*([A-Z_0-9]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $handle
}

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "$::env(SETTINGS_FILE) has no $name"
    }
    return [dict get $settings $name]
}

# REPORT
# A line goes to the log, and also to the report once open_report has opened one.
set report_file ""
proc open_report {path} {
    set ::report_file [open $path w]
}

proc say {line} {
    puts $line
    if {$::report_file ne ""} {
        puts $::report_file $line
    }
}

# FAILURES
# A check that lists its failures after its tables sets echo_failures to 0 and says them itself.
set failures {}
set echo_failures 1
proc fail {message} {
    lappend ::failures $message
    if {$::echo_failures} {
        say "FAIL $message"
    }
}

proc verdict {} {
    set count [llength $::failures]
    say [expr {$count ? "CHECK FAIL ($count)" : "CHECK PASS"}]
    if {$::report_file ne ""} {
        close $::report_file
    }
    if {$count} {
        exit 1
    }
}
