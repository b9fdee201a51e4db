source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] top_rc.tcl]
source [file join [file dirname [info script]] top_port_reference.tcl]

load_built_tree $::env(TOP_FINAL_SOURCE)
relax_scan_enable
set_calibrated_rc
set block [ord::get_db_block]

# DATABASE AND NETLIST
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $::env(TOP_ROUTE_FILL_CELLS) $out/final.v

# PARASITICS
# The kit's rules hold one model, and each corner takes it with its capacitance scaled as
# sign-off scales it (TOP_RC_CAP_SCALE), with the kit's via resistance from set_calibrated_rc.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
set handle [open $out/final.spef]
set text [read $handle]
close $handle
foreach {corner scale} $::env(TOP_RC_CAP_SCALE) {
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
        error "$out/final.spef has no C_UNIT line of 1 PF"
    }
    set handle [open $out/final_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    if {$corner in {slow fast}} {
        read_spef -corner $corner $out/final_$corner.spef
    }
}
unset text scaled
read_port_reference [list slow $out/final_slow.spef fast $out/final_fast.spef]

# TIMING
set report $reports/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary [open $reports/final_summary.rpt w]
foreach corner {slow fast} {
    foreach {side name} {max wns min hold} {
        puts $summary [format "%s_%s_ns %.3f" $name $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
    }
    foreach clock {clk link_clk s_axi_aclk} {
        puts $summary [format "register_latency_%s_%s_ns %.3f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
puts $summary [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [exec cat $reports/final_summary.rpt]
