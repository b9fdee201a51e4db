source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $out/grt.odb

# DETAILED ROUTE
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

global_connect
write_db $out/route.odb

# ANTENNAS
# A round of diodes reruns the router's first passes, so it only happens on a violation. The
# fill leaves no room for a diode, so it comes out for the round and goes back after it. One
# round left a net at ratio 236 against 200 (partition_signoff_3), so rounds repeat while any
# violation is left, up to ROUTE_ANTENNA_ROUNDS.
for {set round 1} {$round <= $::env(ROUTE_ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
    filler_placement $::env(ROUTE_FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/route_drc_antenna_$round.rpt -verbose 1
    global_connect
    write_db $out/route.odb
}
puts "antenna nets after routing: [check_antennas]"
