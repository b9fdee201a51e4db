source [file join [file dirname [info script]] common.tcl]

load_checkpoint place
set block [ord::get_db_block]

# The stub queue macros keep the early clock that placement timed them with.
set sram_cells [lmap inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION)} continue
    [$inst getMaster] getName
}]
set_clock_latency -$::env(TOP_PLACE_EARLY_SRAM_CLOCK) [get_pins -of_objects \
    [get_cells -filter "ref_name =~ [lindex $sram_cells 0]" *] -filter "lib_pin_name == A_CLK"]
estimate_parasitics -placement

# TIMING
set report $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# SUMMARY
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set summary [open $reports/place_summary.rpt w]
puts $summary [format "wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
close $summary
puts [exec cat $reports/place_summary.rpt]

# PICTURE
# The placement picture is drawn from this DEF by flow/place_picture.py.
write_def $out/place.def
