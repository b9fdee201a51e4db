source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $out/grt.odb

# DETAILED ROUTE
set bottom [lindex [split $::env(ROUTE_SIGNAL_LAYERS) -] 0]
set top [lindex [split $::env(ROUTE_SIGNAL_LAYERS) -] end]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/route_drc.rpt -verbose 1

# ANTENNAS
# A round of diodes reruns the router's first passes, so it only happens on a violation.
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $reports/route_drc_antenna.rpt -verbose 1
    check_antennas
}
global_connect

write_db $out/route.odb
