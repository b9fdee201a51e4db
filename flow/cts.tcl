source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] channels.tcl]

read_corners
read_db $out/place.odb
read_constraints
free_scan_enable
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]

# SRAM CLOCK PINS
# The macros' clock pins are taken off clk while the register tree is built, and get a branch
# of their own below, so that the tree builder does not balance them with the registers.
set sram_clock_pins {}
foreach macro [macro_instances] {
    set iterm [$macro findITerm A_CLK]
    $iterm disconnect
    lappend sram_clock_pins $iterm
}

# REGISTER TREE
# The kit's fanout limit of 8 binds clock nets too, so leaves hold eight sinks at most.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# LEAF SPREAD
# The builder hung one register 500 um away straight on an upper tree net, which gave 372 ps of
# clock slew at typ against 150 (partition_signoff_3), so sinks far from their driver get leaf
# buffers of their own, as at the top.
source [file join [file dirname [info script]] clock_leaves.tcl]
set spread_buffers [spread_leaves [dbu $::env(CTS_LEAF_SPAN)] $::env(CTS_LEAF_BUFFER)]
puts "$spread_buffers leaf buffers for spread clock sinks"
global_connect
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK BRANCH
# A buffer beside the clock pin feeds one buffer in each channel, which drives the clock pins of
# the two macros facing it.
proc place_near {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc new_cell {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    return $inst
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMax] - [dbu 4.0]}]

set branch_root [new_cell $::env(CTS_SRAM_BUFFER) sram_clock_root]
set branch_net [odb::dbNet_create $block sram_clock_trunk]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $clock_port_net
[$branch_root findITerm X] connect $branch_net
place_near $branch_root $port_x $port_y

set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [macro_instances]]
set channel 0
foreach {lower upper} $column {
    set leaf [new_cell $::env(CTS_SRAM_BUFFER) sram_clock_leaf_$channel]
    set leaf_net [odb::dbNet_create $block sram_clock_$channel]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $branch_net
    [$leaf findITerm X] connect $leaf_net
    set pins {}
    foreach macro [list $lower $upper] {
        set iterm [$macro findITerm A_CLK]
        $iterm connect $leaf_net
        lappend pins [$iterm getBBox]
    }
    set x [expr {([[lindex $pins 0] xMin] + [[lindex $pins 1] xMin]) / 2}]
    set y [expr {([[lindex $pins 0] yMin] + [[lindex $pins 1] yMin]) / 2}]
    place_near $leaf $x $y
    incr channel
}

# The channel buffers and any tree buffer that drives out of its channel move to the channel's
# left end before the lead is measured.
clear_channel_crossings

# BRANCH LEAD
# The branch must reach the macros CTS_SRAM_LEAD ahead of the registers' mean arrival at the
# slow corner. Delay cells go into the branch where it leads by more, and ahead of the register
# tree's root where it leads by less.
proc sram_clock_arrival {corner} {
    set times {}
    foreach macro [macro_instances] {
        set pin [get_pins -of_objects [get_cells [$macro getName]] -filter "lib_pin_name == A_CLK"]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        lappend times [dict get $arrival clk $corner]
    }
    return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

proc insert_delay {master name source_net loads x y {type CLOCK}} {
    set block [ord::get_db_block]
    set cell [new_cell $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType $type
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$cell findITerm A] connect $source_net
    [$cell findITerm X] connect $net
    place_near $cell $x $y
}

set lead_target $::env(CTS_SRAM_LEAD)
set tolerance $::env(CTS_SRAM_LEAD_TOLERANCE)
set inserted 0
while 1 {
    estimate_parasitics -placement
    set register_mean [mean_clock_arrival clk slow]
    set lead [expr {$register_mean - [sram_clock_arrival slow]}]
    puts [format "SRAM clock lead %.3f ns at slow, registers at %.3f ns" $lead $register_mean]
    if {abs($lead - $lead_target) <= $tolerance} break
    if {$inserted >= $::env(CTS_SRAM_MAX_DELAYS)} {
        error [format "the SRAM clock leads by %.3f ns after %d delay cells" $lead $inserted]
    }
    if {$lead > $lead_target} {
        set input [$branch_root findITerm A]
        insert_delay $::env(CTS_DELAY_CELL) sram_clock_delay_$inserted [$input getNet] [list $input] $port_x $port_y
    } else {
        set loads {}
        foreach iterm [$clock_port_net getITerms] {
            if {[$iterm getInst] ne $branch_root && ![string match sram_clock_delay_* [[$iterm getInst] getName]]} {
                lappend loads $iterm
            }
        }
        insert_delay $::env(CTS_DELAY_CELL) clock_root_delay_$inserted $clock_port_net $loads $port_x $port_y
    }
    incr inserted
}
global_connect
detailed_placement
estimate_parasitics -placement
set fast_lead [expr {[mean_clock_arrival clk fast] - [sram_clock_arrival fast]}]

# POST-TREE CONSTRAINTS
# Port budgets count from the registers' mean arrival once the tree exists, so the SDC is read
# again.
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CONFIGURATION HOLD
# The configuration may change up to 0.3 ns before the clock edge, and the dead-cell mask meets
# the cluster's eta in the row select, where repair's hold buffers lengthen the eta's setup path
# and stop short (RSZ-0064). Each mask input gets a delay cell of its own beside its pin instead,
# long enough to cover the 0.3 ns at fast, and hold repair is kept off the select.
set port_delays 0
foreach bterm [$block getBTerms] {
    if {![string match $::env(CTS_HOLD_PORTS) [$bterm getName]]} continue
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    regsub -all {[][]} [$bterm getName] _ name
    insert_delay $::env(CTS_PORT_DELAY_CELL) hold_$name $net [$net getITerms] [$box xMin] $port_y SIGNAL
    incr port_delays
}
puts "$port_delays input delay cells"
global_connect
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# As at placement, a cell moved out of a channel is repaired again, until a round moves nothing.
set round 0
while 1 {
    incr round
    estimate_parasitics -placement
    repair_design -slew_margin $::env(CTS_SLEW_MARGIN) -cap_margin $::env(CTS_SLEW_MARGIN)
    detailed_placement
    repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_buffer_removal
    repair_hold_off_eta_select $::env(CTS_HOLD_MARGIN)
    detailed_placement
    set moved [clear_channel_crossings]
    puts "repair round $round moved $moved cells"
    if {$moved == 0} break
    if {$round >= $::env(CTS_REPAIR_ROUNDS)} {
        error "$moved cells still cross between channels after $round repair rounds"
    }
    detailed_placement
}
global_connect
check_placement -verbose
estimate_parasitics -placement

# REPORT
set report [open $reports/cts_summary.rpt w]
puts $report [format "sram_clock_lead_slow_ns %.3f" $lead]
puts $report [format "sram_clock_lead_fast_ns %.3f" $fast_lead]
puts $report "sram_clock_delay_cells $inserted"
puts $report "leaf_spread_buffers $spread_buffers"
foreach corner {slow fast} {
    puts $report [format "register_latency_%s_ns %.3f" $corner [mean_clock_arrival clk $corner]]
}
puts $report [format "wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
puts [exec cat $reports/cts_summary.rpt]
report_clock_skew
report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $reports/cts_timing.rpt

check_constraints
write_db $out/cts.odb
