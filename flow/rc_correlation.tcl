source [file join [file dirname [info script]] common.tcl]

# One corner alone, as sign-off times it
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
}
read_db $::env(CORR_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
set source $::env(CORR_SOURCE)
if {$::env(CORR_RC) eq "calibrated"} {
    source [file join [file dirname [info script]] top_rc.tcl]
    set_calibrated_rc
} elseif {$::env(CORR_RC) ne "platform"} {
    source $::env(CORR_RC)
}
switch $source {
    spef { read_spef $::env(CORR_SPEF) }
    global_route { estimate_parasitics -global_routing }
    placement { estimate_parasitics -placement }
    default { error "unknown parasitics source $source" }
}
if {$source eq "spef"} {
    report_parasitic_annotation
}

# ENDPOINT SLACK
# The worst endpoints under this source, and every endpoint named in CORR_ENDPOINTS, which
# lets a second source be read on the same pins.
set handle [open $::env(CORR_OUT)_endpoints.csv w]
puts $handle "endpoint,setup_slack,hold_slack"
set names {}
foreach path [find_timing_paths -path_delay max -group_path_count $::env(CORR_WORST) -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_full_name [get_property $path endpoint]]
}
if {[info exists ::env(CORR_ENDPOINTS)] && [file exists $::env(CORR_ENDPOINTS)]} {
    set list_handle [open $::env(CORR_ENDPOINTS)]
    gets $list_handle
    while {[gets $list_handle line] >= 0} {
        lappend names [lindex [split $line ,] 0]
    }
    close $list_handle
}
foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        puts $handle "$name,,"
        continue
    }
    puts $handle "$name,[get_property $pin slack_max],[get_property $pin slack_min]"
}
close $handle

# CLOCK ARRIVAL AT THE SINKS
# Partition clock pins, SRAM clock pins and register clock pins, each with its clock.
set handle [open $::env(CORR_OUT)_sinks.csv w]
puts $handle "sink,class,clock,arrival"
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set class [expr {[string match ncr_partition* [$master getName]] ? "partition" : "sram"}]
    } elseif {[$master isSequential]} {
        set class register
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {$mterm ni {CLK A_CLK clk}} continue
        set pin [get_pins -quiet "[$inst getName]/$mterm"]
        if {$pin eq ""} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} continue
        set arrival [get_property $pin arrival_max_rise]
        puts $handle "[$inst getName]/$mterm,$class,[get_name [lindex $clocks 0]],$arrival"
    }
}
close $handle

report_worst_slack -max
report_worst_slack -min
puts "CORR written $::env(CORR_OUT)_endpoints.csv and $::env(CORR_OUT)_sinks.csv from $source"
