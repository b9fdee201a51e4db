source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] channels.tcl]
source [file join [file dirname [info script]] top_rc.tcl]

load_built_tree cts
set block [ord::get_db_block]

# ROUTING LAYERS
# The tracks follow the cells' grid since the floorplan. Metal2 and Metal3 are held back for pin
# access, which took detailed routing at this size to under half the time of a flat adjustment.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# WIRE ESTIMATES
# Repair here runs on the layer RC fitted to sign-off's extraction, with the kit's via resistance
# and the capacitance scaled per corner as sign-off scales it (ROUTE_RC_CAP_SCALE). The platform's
# estimates, with the slow corner's capacitance scaled by 1.5 by hand, read the partition's final
# extraction 0.33 to 0.46 ns later than sign-off did (partition_signoff_4, and a clean rebuild
# whose sign-off missed setup by 0.082 ns on the eta input into the dead-row select).
set_calibrated_rc ROUTE_RC

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Setup is repaired to a margin and slew and load with one, on top of the scaled capacitance,
# because partition_route_6 still signed off 0.55 ns below the flow's own extraction on a chain
# of weak drivers into an SRAM mask pin. Setup is repaired after hold, so that the setup loss of
# a hold buffer is repaired too. A repair buffer that lands in a channel with a net leaving it
# is moved to the channel's mouth and repaired again, as before the tree, and the routes of the
# cells that moved are redone.
global_route -start_incremental
set round 0
while 1 {
    incr round
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ROUTE_SETUP_MARGIN) || [sta::worst_slack_cmd min] < 0} {
        repair_hold_off_eta_select $::env(CTS_HOLD_MARGIN)
        repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_buffer_removal
    }
    detailed_placement
    set moved [clear_channel_crossings]
    puts "repair round $round moved $moved cells"
    if {$moved == 0} break
    if {$round >= $::env(CTS_REPAIR_ROUNDS)} {
        error "$moved cells still cross between channels after $round repair rounds"
    }
    detailed_placement
}
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
check_antennas

# FILL
# Plain fill cells only, because the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

# REPORT
set summary [open $reports/grt_summary.rpt w]
puts $summary [format "wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
puts [exec cat $reports/grt_summary.rpt]
report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/grt_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $reports/grt_timing.rpt

write_db $out/grt.odb
