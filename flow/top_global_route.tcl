source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] top_legalize.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] top_rc.tcl]

load_built_tree cts
relax_scan_enable
set block [ord::get_db_block]

# ROUTING LAYERS
set_routing_layers -signal $::env(TOP_ROUTE_SIGNAL_LAYERS) -clock $::env(TOP_ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(TOP_ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# WIRE ESTIMATES
# Repair here runs on the layer RC fitted to sign-off's extraction, with the kit's via
# resistance and sign-off's corner scaling (rc_correlation_1), in place of the platform's
# estimates scaled by hand.
set_calibrated_rc

# CLOCK FANOUT
# The tree builder gave the root buffers of the stub queue's four gated trees 16 loads each,
# twice the kit's fanout limit, which sign-off reads on clock nets too (top_signoff_1). Such a
# buffer gets twins on its own input net, beside it, and each takes a share of the loads in
# order of x, so that no level is added to the tree.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set twins 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
            }
        }
        if {[llength $loads] <= $limit} continue
        if {$driver eq "" || [[$driver getMTerm] getName] ne "X"} {
            error "clock net [$net getName] has [llength $loads] loads and no buffer to split"
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        set loads [lmap load [lsort -integer -index 0 $loads] {lindex $load 1}]
        set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
        set share [expr {int(ceil(double([llength $loads]) / $groups))}]
        for {set group 1} {$group < $groups} {incr group} {
            set name "[$inst getName]_twin_$group"
            set twin [odb::dbInst_create $block [$inst getMaster] $name]
            set twin_net [odb::dbNet_create $block "${name}_net"]
            $twin_net setSigType CLOCK
            [$twin findITerm A] connect $input
            [$twin findITerm X] connect $twin_net
            foreach load [lrange $loads [expr {$group * $share}] [expr {($group + 1) * $share - 1}]] {
                $load disconnect
                $load connect $twin_net
            }
            lassign [$inst getLocation] x y
            $twin setLocation $x $y
            $twin setPlacementStatus PLACED
            incr twins
        }
    }
    return $twins
}
puts "[split_clock_fanout $::env(TOP_ROUTE_CLOCK_FANOUT)] clock buffer twins"

# PARTITION PIN DIODES
# The partition's abstract carries no antenna figures, so a net that crosses its edge can break
# the rule in the merged GDS while check_antennas passes. A diode stands beside every partition
# input pin and beside every gate that a partition output drives.
set diode_master [[ord::get_db] findMaster $::env(TOP_ROUTE_DIODE)]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    incr diodes
}

foreach partition [macro_instances] {
    if {[[$partition getMaster] getName] ne $::env(TOP_PARTITION)} continue
    set outline [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$iterm isInputSignal]} {
            # The diode goes just outside the pin edge, where the spine's rows begin.
            set y [expr {[$pin yCenter] > ([$outline yMin] + [$outline yMax]) / 2 ? [$outline yMax] + [dbu 12.0] : [$outline yMin] - [dbu 16.0]}]
            add_diode $net [$pin xCenter] $y
        } else {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                set box [[$load getInst] getBBox]
                add_diode $net [$box xMin] [$box yMin]
            }
        }
    }
}
puts "$diodes diodes at partition pins"
global_connect
pull_out_of_notch
detailed_placement -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)

# GLOBAL ROUTE
# The router stops after TOP_ROUTE_CONGESTION_ITERATIONS rounds with whatever overflow is left,
# so that the congestion report shows where it lies.
global_route -congestion_iterations $::env(TOP_ROUTE_CONGESTION_ITERATIONS) -allow_congestion \
    -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup is repaired to a margin, because sign-off extracts maximum RC where the flow estimates
# nominal RC. Hold goes first, so that setup repair also covers the hold buffers' cost. Setup
# repair works on the worst path alone (-repair_tns 0), because it spent most of the tree stage
# on misses that it could not close. Repair runs on the global routes' parasitics and the nets
# are routed again afterwards, because repair_design under incremental routing had not
# finished its first row after 20 minutes (top_route_2, top_route_3). Setup repair covers the
# worst TOP_ROUTE_REPAIR_TNS percent of the failing endpoints, since the worst path alone left 42
# of 196 (top_route_4). Slew and load carry the margin that the antenna diodes need at a top.
set margin $::env(TOP_ROUTE_SETUP_MARGIN)
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin || [sta::worst_slack_cmd min] < 0} {
    repair_design -slew_margin $::env(TOP_ROUTE_SLEW_MARGIN) -cap_margin $::env(TOP_ROUTE_SLEW_MARGIN)
    repair_timing -hold -hold_margin $::env(TOP_CTS_HOLD_MARGIN)
    repair_timing -setup -setup_margin $margin -skip_buffer_removal -repair_tns $::env(TOP_ROUTE_REPAIR_TNS)
    pull_out_of_notch
    detailed_placement -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)
    global_route -congestion_iterations $::env(TOP_ROUTE_CONGESTION_ITERATIONS) -allow_congestion \
        -congestion_report_file $reports/congestion_repair.rpt -verbose
    estimate_parasitics -global_routing
}

# ANTENNAS
# Diodes only: the jumpers of top_route_4 (243 on 195 nets) lifted wires onto the spine's
# crowded layers, and the reroute after them stopped on congestion (GRT-0232). A diode needs
# only a site beside the gate. A last overflow is left to detailed routing and reported.
repair_antennas $::env(TOP_ROUTE_DIODE) -iterations 5 -ratio_margin $::env(TOP_ROUTE_ANTENNA_MARGIN) \
    -diode_only -allow_congestion
check_antennas

# FILL
# Plain fill cells only, because the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $::env(TOP_ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

# REPORT
set summary [open $reports/grt_summary.rpt w]
puts $summary "partition_diodes $diodes"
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
puts [exec cat $reports/grt_summary.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_checks.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/grt_timing.rpt

write_db $out/grt.odb
