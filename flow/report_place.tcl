source [file join [file dirname [info script]] common.tcl]

load_checkpoint place
set block [ord::get_db_block]
apply_early_sram_clock
estimate_parasitics -placement

# PATHS
set report $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report

# WINDOW PIPELINE STAGES
# Cycle 0 ends at the macro pins and cycle 1 starts at them, so their slacks are read apart.
set sram_pins {}
set sram_clocks {}
foreach macro [macro_instances] {
    set cell [get_cells [$macro getName]]
    lappend sram_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    lappend sram_clocks {*}[get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
}
set address_slack [get_property [lindex [find_timing_paths -to $sram_pins -path_delay max] 0] slack]
set read_slack [get_property [lindex [find_timing_paths -from $sram_clocks -path_delay max] 0] slack]

# SIZE
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_count
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# SUMMARY
set summary [open $reports/place_summary.rpt w]
puts $summary [format "wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "sram_input_slack_ns %.3f" $address_slack]
puts $summary [format "sram_read_slack_ns %.3f" $read_slack]
puts $summary "cells $cell_count"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
close $summary
puts [exec cat $reports/place_summary.rpt]

write_def $out/place.def
