source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] top_legalize.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corners
read_db $out/place.odb

source [file join [file dirname [info script]] top_rc.tcl]

# The tree is built and balanced on the wire RC fitted to sign-off's extraction.
proc read_tree_constraints {} {
    read_constraints
    set_calibrated_rc
}
read_tree_constraints
free_scan_enable
relax_scan_enable
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]

# PORT BUFFERS
# Every port that switches gets a buffer beside its pin. Setup repair from here on runs without
# buffer removal, which would take them out again as needless.
buffer_ports -inputs -outputs -buffer_cell $::env(TOP_CTS_PORT_BUFFER)

# PIN BUFFERS
# buffer_ports leaves alone an input whose only load is a buffer already, and the placer's
# long-wire repair put that buffer up to 1.8 mm from some pins: sign-off drives stub_ready from
# a buf_4 at its pin into 460 fF of wire, 0.63 ns, which was the last setup miss (top_signoff_5).
# Every input whose nearest load lies more than TOP_CTS_PIN_REACH from its pin gets a buffer at
# the row point nearest to the pin, which takes the long wire over; repair below buffers the
# rest. The clock ports have root buffers of their own.
proc nearest_row_point {x y width} {
    set best {}
    set best_distance 1e18
    foreach row [[ord::get_db_block] getRows] {
        set site_width [[$row getSite] getWidth]
        set box [$row getBBox]
        set low [$box xMin]
        set high [expr {[$box xMax] - $width}]
        if {$high < $low} continue
        set row_x [expr {min(max($x, $low), $high)}]
        set row_x [expr {$low + (($row_x - $low) / $site_width) * $site_width}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row_x [$box yMin]]
        }
    }
    return $best
}
proc buffer_far_inputs {reach master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        if {[regexp {^(clk|link_clk|s_axi_aclk)$} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set loads [$net getITerms]
        if {![llength $loads]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [$box xCenter]
        set pin_y [$box yCenter]
        set nearest 1e18
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        if {$nearest <= $reach} continue
        regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
        set name [string trimright "pin_buffer_$name" _]
        lassign [nearest_row_point $pin_x $pin_y [$master getWidth]] x y
        set inst [odb::dbInst_create $block $master $name]
        set out_net [odb::dbNet_create $block ${name}_out]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out_net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "pin buffer for %s at (%.1f, %.1f), its nearest load had been %.1f um away" \
            [$bterm getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$nearest / 1000.0}]]
        incr count
    }
    return $count
}
set pin_buffers [buffer_far_inputs [dbu $::env(TOP_CTS_PIN_REACH)] $::env(TOP_CTS_PIN_BUFFER)]
connect_supplies
pull_out_of_notch
detailed_placement -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)

# MACRO CLOCK PINS
# The partitions' clk pins and the stub queue macros' clock pins are taken off clk while the
# register tree is built. They hang on an early trunk of their own below, because each must be
# clocked ahead of the top's registers by its own amount.
set partitions {}
set sram_pins {}
foreach macro [macro_instances] {
    if {[[$macro getMaster] getName] eq $::env(TOP_PARTITION)} {
        lappend partitions $macro
        set iterm [$macro findITerm clk]
    } else {
        set iterm [$macro findITerm A_CLK]
        lappend sram_pins $iterm
    }
    $iterm disconnect
}

# REGISTER TREES
# Every clock gets its tree here. The kit's fanout limit of 8 binds clock nets too, so leaves
# hold eight sinks at most. The builder's latency balancing puts about a hundred delay buffers
# at the root of link_clk in the notch's corner, where both link fences meet, and the legalizer
# found no room for ten of them within its default reach (DPL-0036). Every legalization from
# here on may therefore move a cell by up to TOP_CTS_MAX_DISPLACEMENT.
clock_tree_synthesis -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(TOP_CTS_BUFFER_DISTANCE) -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# LEAF SPREAD
# Under a clock gate the builder hangs a few registers straight on upper tree nets, some 1.5 mm
# long, which gave 360 ps of clock slew at typ on 45 pins against 150 (top_signoff_2). The
# register sinks of every clock net are cut into groups no wider or taller than
# TOP_CTS_LEAF_SPAN, and each group away from the driver gets a leaf buffer of its own.
source [file join [file dirname [info script]] clock_leaves.tcl]
set spread_buffers [spread_leaves [dbu $::env(TOP_CTS_LEAF_SPAN)] $::env(TOP_CTS_LEAF_BUFFER)]
puts "$spread_buffers leaf buffers for spread clock sinks"
connect_supplies
pull_out_of_notch
detailed_placement -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)
estimate_parasitics -placement

# EARLY TRUNK
# A chain of repeaters runs from the clk port along the spine, just above the long arm's pin
# edges. A tap from the trunk drives each partition's clk pin, and one more climbs the hub to a
# buffer between the two stub queue macros, which drives both clock pins.
proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net never takes its driver's name, because a netlist cannot hold a wire and a cell of one name.
proc drive {master name source_net x y} {
    set inst [new_cell $master $name $x $y]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source_net
    [$inst findITerm X] connect $net
    return $net
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$pin_box xMax] + [dbu 2.0]}]
set port_y [$pin_box yMin]
set long_arm_top [tcl::mathfunc::min {*}[lmap partition $partitions {[$partition getBBox] yMax}]]
set trunk_y [expr {$long_arm_top + [dbu $::env(TOP_CTS_TRUNK_OFFSET)]}]
set step [dbu $::env(TOP_CTS_TRUNK_STEP)]
set trunk_buffer $::env(TOP_CTS_TRUNK_BUFFER)

set targets {}
foreach partition $partitions {
    set box [[$partition findITerm clk] getBBox]
    regsub -all {[^A-Za-z0-9]+} [$partition getName] _ name
    lappend targets [list $name [$box xCenter] [$box yCenter] [list [$partition findITerm clk]]]
}
set sram_x 0
set sram_y 0
foreach iterm $sram_pins {
    set sram_x [expr {$sram_x + [[$iterm getBBox] xCenter] / [llength $sram_pins]}]
    set sram_y [expr {$sram_y + [[$iterm getBBox] yCenter] / [llength $sram_pins]}]
}
lappend targets [list stub_queue $sram_x $sram_y $sram_pins]
set far_x [tcl::mathfunc::max {*}[lmap target $targets {lindex $target 1}]]

set segments [list [list $port_x [drive $trunk_buffer early_clock_0 $clock_port_net $port_x $port_y]]]
set x $port_x
while {$x + $step < $far_x} {
    incr x $step
    set index [llength $segments]
    lappend segments [list $x [drive $trunk_buffer early_clock_$index [lindex $segments end 1] $x $trunk_y]]
}

# Each tap leaves the trunk at the last repeater before its column and climbs with a repeater
# every step to a buffer beside its pins.
set leaves {}
foreach target $targets {
    lassign $target name x y pins
    set source [lindex $segments 0 1]
    foreach segment $segments {
        if {[lindex $segment 0] <= $x} {
            set source [lindex $segment 1]
        }
    }
    set climb [expr {int(abs($y - $trunk_y) / $step)}]
    for {set k 1} {$k <= $climb} {incr k} {
        set source [drive $trunk_buffer early_${name}_$k $source $x [expr {$trunk_y + ($y - $trunk_y) * $k / ($climb + 1)}]]
    }
    set net [drive $::env(TOP_CTS_LEAF_BUFFER) early_${name}_leaf $source $x $y]
    foreach iterm $pins {
        $iterm connect $net
    }
    dict set leaves $name [$block findInst early_${name}_leaf]
}
connect_supplies
pull_out_of_notch
detailed_placement -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)

# BRANCH LEADS
# A partition's registers sit the clock tree of its view behind its clk pin, and that latency,
# read from the view, is the lead its pin needs for its registers to see the top's arrival. The
# stub queue macros lead by TOP_CTS_SRAM_LEAD to clear their input hold, as in the partition.
proc view_latency {corner} {
    set name [dict get {slow MACRO_LIBS_SLOW fast MACRO_LIBS_FAST} $corner]
    foreach lib $::env($name) {
        if {![string match *$::env(TOP_PARTITION)* [file tail $lib]]} continue
        set handle [open $lib]
        set text [read $handle]
        close $handle
        if {![regexp {pin\("?clk"?\)\s*\{.*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
            error "$lib gives clk no max_clock_tree_path"
        }
        return $value
    }
    error "no $corner view of $::env(TOP_PARTITION) is loaded"
}

# The mean arrival at the macro clock pins that a leaf net drives
proc pin_arrival {net corner} {
    set times {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        lappend times [dict get $arrival clk $corner]
    }
    return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# A delay cell goes ahead of the given loads, and the coarse cell is used while more than a
# coarse step is missing.
proc insert_delay {missing name source_net loads x y} {
    set master [expr {$missing > $::env(TOP_CTS_COARSE_STEP) ? $::env(TOP_CTS_COARSE_DELAY) : $::env(TOP_CTS_FINE_DELAY)}]
    set cell [new_cell $master $name $x $y]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$cell findITerm A] connect $source_net
    [$cell findITerm X] connect $net
}

# Delay cells go between the port and a strong buffer beside it, which drives the long net to
# the tree's root. A delay cell that drove that net itself read 1.08 ns extracted and 1.42 ns
# estimated on the s_axi_aclk root (rc_correlation_1), which left s_axi_aclk 0.75 ns ahead of
# clk after extraction.
proc root_buffer {port_name keep} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port_name] getNet]
    set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set loads [lmap iterm [$port_net getITerms] {
        expr {[regexp $keep [[$iterm getInst] getName]] ? [continue] : $iterm}
    }]
    set inst [new_cell $::env(TOP_CTS_ROOT_BUFFER) ${port_name}_root [expr {[$box xMax] + [dbu 4.0]}] [$box yMin]]
    set net [odb::dbNet_create $block ${port_name}_root_out]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $net
}
root_buffer clk {^early_clock_0$}
root_buffer s_axi_aclk {^$}

set leads [dict create]
foreach target $targets {
    dict set leads [lindex $target 0] [view_latency slow]
}
dict set leads stub_queue $::env(TOP_CTS_SRAM_LEAD)
set tolerance $::env(TOP_CTS_LEAD_TOLERANCE)
set inserted 0
while 1 {
    estimate_parasitics -placement
    set register_mean [mean_clock_arrival clk slow]
    set errors {}
    foreach target $targets {
        set name [lindex $target 0]
        dict set errors $name [expr {[pin_arrival early_${name}_leaf_out slow] - ($register_mean - [dict get $leads $name])}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $errors]]
    puts [format "registers at %.3f ns, branch errors %s" $register_mean [dict map {name error} $errors {format %.3f $error}]]
    set early [dict filter $errors script {name error} {expr {$error < -$tolerance}}]
    if {$latest <= $tolerance && ![dict size $early]} break
    if {$inserted >= $::env(TOP_CTS_MAX_DELAYS)} {
        error "the early branches are still off by [dict values $errors] ns after $inserted delay cells"
    }
    if {$latest > $tolerance} {
        # A branch is late, so the register trees start later
        set loads [lmap iterm [$clock_port_net getITerms] {
            expr {[regexp {^(early_clock_0|trunk_delay_\d+)$} [[$iterm getInst] getName]] ? [continue] : $iterm}
        }]
        insert_delay $latest register_delay_$inserted $clock_port_net $loads $port_x $port_y
        incr inserted
        continue
    }
    if {$latest < -$tolerance} {
        # Every branch is early, so the whole trunk starts later
        set input [[$block findInst early_clock_0] findITerm A]
        insert_delay [expr {-$latest}] trunk_delay_$inserted [$input getNet] [list $input] $port_x $port_y
        incr inserted
        continue
    }
    dict for {name error} $early {
        set leaf [dict get $leaves $name]
        set input [$leaf findITerm A]
        set box [$leaf getBBox]
        insert_delay [expr {-$error}] early_${name}_delay_$inserted [$input getNet] [list $input] [$box xMin] [$box yMin]
        incr inserted
    }
}
connect_supplies
pull_out_of_notch
detailed_placement -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)

# REGISTER CLOCK
# s_axi_aclk reaches our port with clk's edges, so its tree is delayed until its registers see
# the core registers' mean arrival, and the crossings between the two keep only the chip's skew.
set axi_port_net [[$block findBTerm s_axi_aclk] getNet]
set axi_box [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
set axi_delays 0
while 1 {
    estimate_parasitics -placement
    set missing [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival s_axi_aclk slow]}]
    puts [format "s_axi_aclk registers %.3f ns ahead of clk" $missing]
    if {$missing <= $tolerance} break
    if {$axi_delays >= $::env(TOP_CTS_MAX_DELAYS)} {
        error [format "s_axi_aclk still leads clk by %.3f ns after %d delay cells" $missing $axi_delays]
    }
    insert_delay $missing register_clock_delay_$axi_delays $axi_port_net [$axi_port_net getITerms] \
        [expr {[$axi_box xMax] + [dbu 2.0]}] [$axi_box yMin]
    incr axi_delays
}
connect_supplies
pull_out_of_notch
detailed_placement -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)
estimate_parasitics -placement
set branch_report {}
foreach corner {slow fast} {
    set register_mean [mean_clock_arrival clk $corner]
    foreach target $targets {
        set name [lindex $target 0]
        set lead [expr {$register_mean - [pin_arrival early_${name}_leaf_out $corner]}]
        lappend branch_report [format "lead_%s_%s_ns %.3f" $name $corner $lead]
    }
    foreach clock {clk link_clk s_axi_aclk} {
        lappend branch_report [format "register_latency_%s_%s_ns %.3f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
lappend branch_report [format "partition_view_latency_slow_ns %.3f" [view_latency slow]]
lappend branch_report [format "partition_view_latency_fast_ns %.3f" [view_latency fast]]
lappend branch_report "trunk_repeaters [llength $segments]"
lappend branch_report "branch_delay_cells $inserted"
lappend branch_report "register_clock_delay_cells $axi_delays"

# POST-TREE CONSTRAINTS
# Port budgets count from the registers' mean arrival once the tree exists, so the SDC is read
# again.
read_tree_constraints
free_scan_enable
relax_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT REGISTERS
# The registers that sign-off holds to the port skew bound: those that an input port reaches
# and those that reach an output port. The clock and scan ports are left out, since sign-off's
# modes hold scan by case analysis.
proc port_registers {} {
    set inputs [lmap port [all_inputs] {
        expr {[regexp {^(clk|link_clk|s_axi_aclk|scan_.*)$} [get_name $port]] ? [continue] : $port}
    }]
    set found [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$master getName] eq $::env(TOP_CTS_GATE_CELL)} continue
        dict set found [get_full_name $cell] 1
    }
    return $found
}
set port_cells [port_registers]
puts "[dict size $port_cells] port registers"

# CLOCK GATE SKEW
# A clock gate is a sink near the root of the register tree, so its clock comes about a
# nanosecond before its registers' own. The crossbar's gate enables run from the partitions'
# register slices through the head selection, and missed by 0.27 ns after the tree (top_cts_4)
# and 0.59 ns on global-route parasitics (top_route_4), while the registers behind most of those
# gates had 6 ns to spare. A gate whose enable has less than TOP_CTS_GATE_MARGIN is moved later,
# together with its registers, for as long as the paths that those registers launch keep
# TOP_CTS_GATE_MARGIN too. Gates with a port register behind them stay, because moving them put
# the stub queue's output registers 1.4 ns after the mean (top_signoff_2).
proc gate_shift {gate margin} {
    set gate_slack [get_property [get_pins $gate/GATE] slack_max]
    set registers [get_cells -of_objects [get_fanout -from [get_pins $gate/GCLK] -endpoints_only -flat]]
    set launch_slack 1e9
    foreach pin [get_pins -of_objects $registers -filter "direction == output"] {
        set launch_slack [expr {min($launch_slack, [get_property $pin slack_max])}]
    }
    return [list [expr {min($margin - $gate_slack, $launch_slack - $margin)}] [lmap register $registers {get_full_name $register}]]
}

# A gate takes its lateness from a later net of the ungated tree near it where one serves,
# since a delay cell scales differently from the tree's buffers across corners. Delay cells
# are the fallback. The ungated tree is every buffer reached from a clock port through buffers
# alone, the early trunk and the port's own delay cells aside.
proc ungated_taps {} {
    set block [ord::get_db_block]
    set taps {}
    foreach port_name {clk link_clk s_axi_aclk} {
        set frontier [list [[$block findBTerm $port_name] getNet]]
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
                    set output [[$inst findITerm X] getNet]
                    if {$output eq "NULL"} continue
                    lappend next $output
                    if {[regexp {^(early_|register_delay|trunk_delay|register_clock_delay|clk_root|s_axi_aclk_root)} [$inst getName]]} continue
                    lappend taps $inst
                }
            }
            set frontier $next
        }
    }
    return $taps
}

proc tap_for {gate instance shift taps reach} {
    set gate_pin [get_pins $gate/CLK]
    set now [get_property $gate_pin arrival_max_rise]
    set gate_clock [get_name [lindex [get_property $gate_pin clocks] 0]]
    lassign [[$instance findITerm CLK] getAvgXY] ok x y
    set best ""
    set best_arrival -1e9
    foreach tap $taps {
        set output [$tap findITerm X]
        lassign [$output getAvgXY] ok tx ty
        if {abs($tx - $x) + abs($ty - $y) > $reach} continue
        if {[llength [[$output getNet] getITerms]] > 8} continue
        set pin [get_pins [$tap getName]/X]
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $gate_clock} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $now + 0.3 * $shift || $arrival > $now + $shift} continue
        if {$arrival > $best_arrival} {
            set best $tap
            set best_arrival $arrival
        }
    }
    return $best
}

set margin $::env(TOP_CTS_GATE_MARGIN)
set gate_delays 0
set gate_moves 0
set skewed_gates [dict create]
set port_gates [dict create]
set taps [ungated_taps]
puts "[llength $taps] buffers of the ungated trees"
for {set round 1} {$round <= $::env(TOP_CTS_GATE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach cell [get_cells -hierarchical -filter "ref_name == $::env(TOP_CTS_GATE_CELL)"] {
        set gate [get_full_name $cell]
        lassign [gate_shift $gate $margin] shift registers
        if {$shift <= $tolerance} continue
        set facing [llength [lmap register $registers {expr {[dict exists $port_cells $register] ? 1 : [continue]}}]]
        if {$facing} {
            dict set port_gates $gate $facing
            continue
        }
        set instance [sta::sta_to_db_inst $cell]
        set clock_pin [$instance findITerm CLK]
        set tap [tap_for $gate $instance $shift $taps [dbu $::env(TOP_CTS_GATE_REACH)]]
        if {$tap ne ""} {
            $clock_pin disconnect
            $clock_pin connect [[$tap findITerm X] getNet]
            incr gate_moves
        } else {
            set box [$instance getBBox]
            insert_delay $shift gate_delay_$gate_delays [$clock_pin getNet] [list $clock_pin] [$box xMin] [$box yMin]
            incr gate_delays
        }
        dict incr skewed_gates $gate
        incr moved
    }
    puts "clock gate skew round $round: $moved gates moved later"
    if {$moved == 0} break
}
puts "clock gate skew: [dict size $skewed_gates] gates, $gate_moves moves to later taps, $gate_delays delay cells"
puts "clock gate skew: [dict size $port_gates] gates left in place for their port registers"
lappend branch_report "gate_tap_moves $gate_moves"
lappend branch_report "gate_delay_cells $gate_delays"
lappend branch_report "skewed_gates [dict size $skewed_gates]"
lappend branch_report "port_register_gates_kept [dict size $port_gates]"
connect_supplies
pull_out_of_notch
detailed_placement -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)
estimate_parasitics -placement

# PORT REGISTER SKEW
# Port budgets count from the mean arrival, and sign-off holds port registers within 0.5 ns of
# it. A port register more than TOP_CTS_PORT_SKEW ahead of the mean gets a delay cell on its
# clock pin, shared by the early port registers of its leaf net.
#
# A port register more than TOP_CTS_PORT_SKEW after the mean hangs far from the rest of its
# tree: u_axi_regs/write_data[20] sat 2.6 mm from its tree leaf, behind a leaf spread buffer and
# a repair buffer, 0.633 ns after the mean against 0.522 (top_signoff_3). The buffer that drives
# it is fed instead from an earlier net of the same ungated tree, through a new buffer beside
# that net's driver, so that the long wire loads no upper tree net. The feed is the latest tree
# buffer whose output comes at least the register's lateness plus TOP_CTS_FEED_DELAY (the new
# buffer's own stage) before the present feed's, and which lies no further from the driven
# buffer than the present feed plus TOP_CTS_GATE_REACH. A register behind a clock gate keeps
# its feed, since an ungated net would bypass the gate.
proc earlier_feed {driver lateness taps reach} {
    set input [$driver findITerm A]
    set feed_net [$input getNet]
    set feed_driver ""
    foreach iterm [$feed_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set feed_driver [$iterm getInst]
        }
    }
    if {$feed_driver eq ""} {
        return ""
    }
    set feed_pin [get_pins [$feed_driver getName]/X]
    set clock [get_name [lindex [get_property $feed_pin clocks] 0]]
    set wanted [expr {[get_property $feed_pin arrival_max_rise] - $lateness - $::env(TOP_CTS_FEED_DELAY)}]
    lassign [$input getAvgXY] ok x y
    lassign [[$feed_driver findITerm X] getAvgXY] ok fx fy
    set limit [expr {abs($fx - $x) + abs($fy - $y) + $reach}]
    set best ""
    set best_arrival -1e9
    foreach tap $taps {
        if {$tap eq $driver || $tap eq $feed_driver} continue
        set output [$tap findITerm X]
        lassign [$output getAvgXY] ok tx ty
        if {abs($tx - $x) + abs($ty - $y) > $limit} continue
        if {[llength [[$output getNet] getITerms]] > 7} continue
        set pin [get_pins [$tap getName]/X]
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $wanted || $arrival <= $best_arrival} continue
        set best $tap
        set best_arrival $arrival
    }
    return $best
}

set port_delays 0
set port_feeds 0
for {set round 1} {$round <= $::env(TOP_CTS_PORT_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set groups [dict create]
    set late_groups [dict create]
    set means [dict create]
    foreach clock {clk link_clk s_axi_aclk} {
        dict set means $clock [mean_clock_arrival $clock slow]
    }
    dict for {name flag} $port_cells {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} continue
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        if {![dict exists $means $clock]} continue
        set offset [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
        set iterm [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
        if {$offset > $::env(TOP_CTS_PORT_SKEW)} {
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver ne ""} {
                dict lappend late_groups [$driver getName] $offset
            }
        }
        if {$offset >= -$::env(TOP_CTS_PORT_SKEW)} continue
        dict lappend groups [[$iterm getNet] getName] [list $iterm [expr {-$offset}]]
    }
    set taps [ungated_taps]
    set feeds 0
    set kept 0
    dict for {driver_name offsets} $late_groups {
        set driver [$block findInst $driver_name]
        if {[lsearch -exact $taps $driver] < 0} {
            incr kept
            continue
        }
        set lateness [tcl::mathfunc::max {*}$offsets]
        set tap [earlier_feed $driver $lateness $taps [dbu $::env(TOP_CTS_GATE_REACH)]]
        if {$tap eq ""} {
            incr kept
            continue
        }
        lassign [$tap getLocation] tx ty
        set net [drive $::env(TOP_CTS_LEAF_BUFFER) port_feed_$port_feeds [[$tap findITerm X] getNet] $tx $ty]
        set input [$driver findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $net
        # A feed buffer of an earlier round that now drives nothing goes.
        foreach iterm [$old_net getITerms] {
            set old_feed [$iterm getInst]
            if {![$iterm isOutputSignal] || ![string match port_feed_* [$old_feed getName]]} continue
            if {[llength [$old_net getITerms]] == 1} {
                [$old_feed findITerm A] disconnect
                [$old_feed findITerm X] disconnect
                odb::dbInst_destroy $old_feed
                odb::dbNet_destroy $old_net
            }
            break
        }
        incr port_feeds
        incr feeds
    }
    puts "port register skew round $round: [dict size $groups] leaf nets with early port registers,\
        [dict size $late_groups] with late ones, $feeds fed earlier, $kept kept"
    if {![dict size $groups] && !$feeds} break
    dict for {net_name members} $groups {
        set iterms [lmap member $members {lindex $member 0}]
        set missing [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
        set box [[[lindex $iterms 0] getInst] getBBox]
        insert_delay $missing port_delay_$port_delays [[lindex $iterms 0] getNet] $iterms [$box xMin] [$box yMin]
        incr port_delays
    }
    connect_supplies
    pull_out_of_notch
    detailed_placement -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)
}
lappend branch_report "pin_buffers $pin_buffers"
lappend branch_report "port_feeds $port_feeds"
lappend branch_report "port_delay_cells $port_delays"
estimate_parasitics -placement

# TIMING REPAIR
# Slew and load are repaired with a margin, because sign-off reads them on maximum RC and the
# flow on nominal RC.
repair_design -slew_margin $::env(TOP_CTS_SLEW_MARGIN) -cap_margin $::env(TOP_CTS_SLEW_MARGIN)
pull_out_of_notch
detailed_placement -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(TOP_CTS_HOLD_MARGIN)
pull_out_of_notch
detailed_placement -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)
connect_supplies
check_placement -verbose
estimate_parasitics -placement

# REPORT
set report [open $reports/cts_summary.rpt w]
puts $report [join $branch_report "\n"]
foreach corner {slow fast} {
    foreach {side name} {max wns min hold} {
        puts $report [format "%s_%s_ns %.3f" $name $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
    }
}
puts $report [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
puts [exec cat $reports/cts_summary.rpt]
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/cts_timing.rpt

check_constraints
write_db $out/cts.odb
