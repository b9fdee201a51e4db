source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $out/grt.odb

# DETAILED ROUTE
set_routing_layers -signal $::env(TOP_ROUTE_SIGNAL_LAYERS) -clock $::env(TOP_ROUTE_CLOCK_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

global_connect
write_db $out/route.odb

# ANTENNAS
# A round of diodes reruns the router's first passes, so it only happens on a violation, and at
# most TOP_ROUTE_ANTENNA_ROUNDS times: one round left 2 nets over the limit in top_route_5. The
# fill leaves no room for a diode, so it comes out for the round and goes back after it.
for {set round 1} {$round <= $::env(TOP_ROUTE_ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas $::env(TOP_ROUTE_DIODE) -iterations 1 -ratio_margin $::env(TOP_ROUTE_ANTENNA_MARGIN)
    filler_placement $::env(TOP_ROUTE_FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/route_drc_antenna_$round.rpt -verbose 1
    global_connect
    write_db $out/route.odb
}
check_antennas
