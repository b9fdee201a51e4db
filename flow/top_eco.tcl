source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] top_legalize.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] top_rc.tcl]
source [file join [file dirname [info script]] top_port_reference.tcl]

# Each round reads ECO_SOURCE (the routed database, or the last round's) and writes ECO_TARGET,
# with its reports under that name.
load_built_tree $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
relax_scan_enable
set_calibrated_rc
set block [ord::get_db_block]
set_routing_layers -signal $::env(TOP_ROUTE_SIGNAL_LAYERS) -clock $::env(TOP_ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(TOP_ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
# Each corner reads the extraction of top_eco_extract.tcl with the capacitance scaled as
# sign-off scales it.
set handle [open $out/eco_nominal.spef]
set text [read $handle]
close $handle
foreach {corner scale} $::env(TOP_RC_CAP_SCALE) {
    if {$corner ni {slow fast}} continue
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
        error "$out/eco_nominal.spef has no C_UNIT line of 1 PF"
    }
    set handle [open $out/eco_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $out/eco_$corner.spef
}
unset text scaled
read_port_reference [list slow $out/eco_slow.spef fast $out/eco_fast.spef]

# Nets that the repair creates or changes are estimated, and the rest keep the extraction.
est::set_parasitics_src placement

proc slack_figures {} {
    set figures {}
    foreach corner {slow fast} {
        foreach {side name} {max wns min hold} {
            lappend figures [format "%s_%s_ns %.3f" $name $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
        }
    }
    lappend figures [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    return $figures
}
set before [slack_figures]
puts "extracted before the ECO: [join $before {, }]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${target}_before_checks.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/${target}_before_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/${target}_before_timing.rpt

# REPAIR
# Load and slew first, then setup and hold, each with a small margin, since the parasitics are
# sign-off's own. The fill comes out for the round, and only new and resized cells move.
remove_fillers
foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Each cell's pins and their nets, since the resizer also swaps the nets of a cell's inputs
# without moving or resizing it.
proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    return $pins
}
foreach inst [$block getInsts] {
    set pins_before([$inst getName]) [pin_nets $inst]
}
global_route -start_incremental

# SHARED HOLD BUFFERS
# Hold repair in the tree and global-route steps put hold buffers ahead of every load of a net
# when several of its loads missed hold. On u_crossbar/g_head[4].u_head.out_data[21] three of
# them (2.07 ns at slow) served a scan path into a register whose clock comes 1.1 ns later, and
# also the register's functional loads, which then missed setup by 0.128 ns and 0.055 ns after
# the first and second ECO rounds (top_eco_5). A load that a hold buffer drives on a path with
# less than the setup margin moves ahead of the buffers, to the net that drives the first of
# them, and the hold repair below gives that load the delay that it needs on its own. A hold
# buffer left without loads goes.
proc hold_buffer {inst} {
    return [expr {[regexp {(^|/)hold\d+$} [$inst getName]] &&
                  [regexp {^sg13g2_(dlygate|buf)} [[$inst getMaster] getName]]}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc unshare_hold_buffers {margin} {
    set moves {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set pins [lmap point [get_property $path points] {get_property $point pin}]
        for {set i 0} {$i < [llength $pins] - 1} {incr i} {
            set driver_pin [sta::sta_to_db_pin [lindex $pins $i]]
            set load_pin [sta::sta_to_db_pin [lindex $pins [expr {$i + 1}]]]
            if {$driver_pin eq "NULL" || $load_pin eq "NULL"} continue
            if {[$driver_pin getNet] ne [$load_pin getNet]} continue
            if {![hold_buffer [$driver_pin getInst]] || [hold_buffer [$load_pin getInst]]} continue
            set first [$driver_pin getInst]
            while 1 {
                set before [net_driver [[$first findITerm A] getNet]]
                if {$before eq "" || ![hold_buffer $before]} break
                set first $before
            }
            lappend moves [list $load_pin [[$first findITerm A] getNet]]
        }
    }
    set moved 0
    set removed 0
    foreach move $moves {
        lassign $move load_pin head_net
        set old_net [$load_pin getNet]
        if {$old_net eq $head_net} continue
        dict set ::rewired [$old_net getName] $old_net
        dict set ::rewired [$head_net getName] $head_net
        $load_pin disconnect
        $load_pin connect $head_net
        incr moved
        # Hold buffers left without loads go, from the last one back.
        set net $old_net
        while {[llength [$net getITerms]] == 1} {
            set buffer [net_driver $net]
            if {$buffer eq "" || ![hold_buffer $buffer]} break
            set input_net [[$buffer findITerm A] getNet]
            dict unset ::rewired [$net getName]
            [$buffer findITerm A] disconnect
            [$buffer findITerm X] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
            set net $input_net
        }
    }
    puts "shared hold buffers: $moved loads moved ahead of their hold buffers, $removed buffers removed"
    return $moved
}
set rewired [dict create]
set unshared [unshare_hold_buffers $::env(TOP_ECO_SETUP_MARGIN)]

# CAPTURE SKEW
# The clock tree stage skews a clock gate later only where none of its registers faces a port,
# so the stub queue's gates, whose registers stub_ready reaches, keep a clock 1.3 ns before the
# mean, and stub_ready into u_stub_queue/_1866_ was the worst path left after E4 of top_eco_8
# (-0.049 ns), then stub_ready into the free_words counter after E5 (-0.040 ns). Here, on the
# extraction, a clock gate or flip-flop that captures a path within TOP_ECO_SKEW_STEP of the
# setup margin gets one TOP_ECO_SKEW_BUFFER on its clock pin, when the paths that it and its
# registers launch keep the margin beyond the shift, its data inputs keep TOP_ECO_SKEW_STEP of
# hold, and its latest register stays within TOP_ECO_SKEW_PORT_SKEW of its clock's mean
# arrival. The buffer's delay is taken as TOP_ECO_SKEW_STEP. Hold repair below mends the rest.
proc pin_named {cell pin_name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[string match */$pin_name [get_full_name $pin]]} {
            return $pin
        }
    }
    return ""
}
proc skew_early_captures {margin step port_skew master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "TOP_ECO_SKEW_BUFFER: no master $master_name"
    }
    set means [dict create]
    foreach clock {clk link_clk s_axi_aclk} {
        dict set means $clock [mean_clock_arrival $clock slow]
    }
    set candidates [dict create]
    # The endpoints are read off the paths first, since a slack query below updates the timing
    # after this round's edits and frees the paths that find_timing_paths returned.
    set endpoints [lmap path [find_timing_paths -path_delay max -slack_max [expr {$margin - $step}] \
                                  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        get_property $path endpoint
    }]
    foreach pin $endpoints {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set db_master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$db_master isBlock] || ![$db_master isSequential]} continue
        if {[pin_named $cell CLK] eq ""} continue
        dict set candidates [get_full_name $cell] [list $cell [get_property $pin slack_max]]
    }
    set chosen {}
    foreach name [lsort [dict keys $candidates]] {
        lassign [dict get $candidates $name] cell capture_slack
        if {[get_property $cell ref_name] eq $::env(TOP_CTS_GATE_CELL)} {
            set registers [get_cells -of_objects [get_fanout -from [pin_named $cell GCLK] -endpoints_only -flat]]
        } else {
            set registers [list $cell]
        }
        set launch_slack 1e9
        set latest -1e9
        foreach register $registers {
            foreach pin [get_pins -of_objects $register] {
                if {[get_property $pin direction] eq "output"} {
                    set slack [get_property $pin slack_max]
                    if {$slack ne ""} {
                        set launch_slack [expr {min($launch_slack, $slack)}]
                    }
                } elseif {[string match */CLK [get_full_name $pin]]} {
                    set clocks [get_property $pin clocks]
                    if {![llength $clocks]} continue
                    set clock [get_name [lindex $clocks 0]]
                    if {![dict exists $means $clock]} continue
                    set offset [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
                    set latest [expr {max($latest, $offset)}]
                }
            }
        }
        set hold_slack 1e9
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "input" || [string match */CLK [get_full_name $pin]]} continue
            set slack [get_property $pin slack_min]
            if {$slack ne ""} {
                set hold_slack [expr {min($hold_slack, $slack)}]
            }
        }
        set shift [expr {min($margin - $capture_slack, $launch_slack - $margin, $port_skew - $latest, $hold_slack)}]
        puts [format "capture skew: %s captures %.3f ns, launches %.3f ns, hold %.3f ns, latest %+.3f ns, room %.3f ns" \
                  $name $capture_slack $launch_slack $hold_slack $latest $shift]
        if {$shift < $step} continue
        lappend chosen [list $name $cell]
    }
    set count 0
    foreach entry $chosen {
        lassign $entry name cell
        set inst [sta::sta_to_db_inst $cell]
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        set buffer_name capture_skew_buffer_${::target}_$count
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
        $buffer_net setSigType CLOCK
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $iterm disconnect
        $iterm connect $buffer_net
        dict set ::rewired [$net getName] $net
        dict set ::rewired [$buffer_net getName] $buffer_net
        puts "capture skew: $name clocked later through $buffer_name"
        incr count
    }
    return $count
}
set skew_buffers [skew_early_captures $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_SKEW_STEP) \
                      $::env(TOP_ECO_SKEW_PORT_SKEW) $::env(TOP_ECO_SKEW_BUFFER)]

# CLOCK SINK SLEW
# Sign-off holds every clock pin to 150 ps of slew at typical. The tree builder left
# u_sorter/g_partition[3].done_queue[52] on an upper net of the register tree, 0.27 pF with
# three leaf buffers on it, and sign-off read 164 ps at its clock pin at typical, 256 ps at slow
# (top_signoff_10). A flip-flop's clock pin that reads more than TOP_ECO_CLOCK_SLEW at slow gets
# a buffer of its own beside it, fed from the same net, and both nets are routed again. The bound
# covers the flip-flops' clock pins (the 10,883 of the top's own flops in that run), so the clock
# gates are left alone: a later gate would move its registers, port registers among them.
proc buffer_slow_clock_sinks {limit master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "TOP_ECO_CLOCK_SINK_BUFFER: no master $master_name"
    }
    set found {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![llength [get_property $pin clocks]]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        lappend found [list [get_full_name $pin] $slew $pin]
    }
    set count 0
    foreach entry [lsort -index 0 $found] {
        lassign $entry pin_name slew pin
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] getName] eq $::env(TOP_CTS_GATE_CELL)} continue
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        set name clock_sink_buffer_${::target}_$count
        set buffer [odb::dbInst_create $block $master $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $iterm disconnect
        $iterm connect $buffer_net
        dict set ::rewired [$net getName] $net
        dict set ::rewired [$buffer_net getName] $buffer_net
        puts [format "clock sink slew: %s at %.3f ns on %s, buffered by %s" $pin_name $slew [$net getName] $name]
        incr count
    }
    return $count
}
set clock_sinks [buffer_slow_clock_sinks $::env(TOP_ECO_CLOCK_SLEW) $::env(TOP_ECO_CLOCK_SINK_BUFFER)]

# WEAK REBUFFERS
# The setup repair of earlier stages and rounds strung sg13g2_buf_1 rebuffers in chains on long
# wires: seven in a row (0.75 ns) on stub_ready's path into u_stub_queue/head_valid before the
# third round of top_eco_8, whose estimate read each round 0.14 to 0.15 ns faster than the next
# extraction. The rebuffers of TOP_ECO_WEAK_BUFFER on paths within the setup margin come out
# before the repair, and the repair does not use that master. Their nets are routed again.
# Tried on the second round's layout of top_eco_8: the round then came out at -0.035 ns on its
# extraction (estimate -0.030 ns), against -0.164 ns (estimate -0.016 ns) without it.
proc remove_weak_rebuffers {margin master_name} {
    set block [ord::get_db_block]
    set names [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {(^|/)rebuffer\d+$} [get_full_name $cell]]} continue
            if {[get_property $cell ref_name] ne $master_name} continue
            dict set names [get_full_name $cell] $cell
        }
    }
    set removed 0
    foreach name [lsort [dict keys $names]] {
        set inst [sta::sta_to_db_inst [dict get $names $name]]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]} continue
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input_net
        }
        dict unset ::rewired [$output_net getName]
        [$inst findITerm A] disconnect
        [$inst findITerm X] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        dict set ::rewired [$input_net getName] $input_net
        incr removed
    }
    puts "weak rebuffers: $removed of $master_name removed from paths within $margin ns"
    return $removed
}
set weak_removed [remove_weak_rebuffers $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_WEAK_BUFFER)]
set_dont_use [get_lib_cells */$::env(TOP_ECO_WEAK_BUFFER)]

# The resizer leaves nets that case analysis holds constant, and scan_mode, which the port
# drives alone across the whole die, reached 3.06 ns of slew at slow against 2.507
# (top_signoff_3). Its case analysis is lifted for the design repair only.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffer_removal -repair_tns 100
# Hold repair keeps the setup margin, and a second setup repair follows it.
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffer_removal -repair_tns 100
set repaired [slack_figures]
puts "estimated after the repair: [join $repaired {, }]"

set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && [lindex $placed($name) 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
pull_out_of_notch
detailed_placement -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net of a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] &&
        [lindex $placed($name) 0] eq [[$inst getMaster] getName] &&
        [lindex $placed($name) 1] eq [$inst getLocation]} continue
    if {[[$inst getMaster] getType] in {CORE_ANTENNACELL}} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $rewired] {
    dict set touched [$net getName] $net
}
# Nets that TOP_ECO_REROUTE_NETS names are routed again in every round. The list belongs to the
# layout whose LVS short it cured (top_lvs_1); a name that this layout does not have is reported
# and skipped, since a rebuilt layout names its repair nets anew.
foreach name $::env(TOP_ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "TOP_ECO_REROUTE_NETS: $name is not in this layout, skipped"
        continue
    }
    puts "TOP_ECO_REROUTE_NETS: $name routed again"
    dict set touched $name $net
}
# A cell that kept its master and place but whose pins changed nets, as after a pin swap or when
# a new buffer takes over one of its inputs, has the old and the new net of each such pin routed
# again, since the old wire would otherwise still reach the pin. A pin that kept its net keeps its
# wire, because the cell's place and master are unchanged (runs/top_route_20.rst).
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists pins_before($name)]} continue
    set after [pin_nets $inst]
    if {$after eq $pins_before($name)} continue
    incr swapped
    set old_nets [dict create {*}$pins_before($name)]
    set new_nets [dict create {*}$after]
    foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
        set old_net ""
        set new_net ""
        if {[dict exists $old_nets $pin]} {
            set old_net [dict get $old_nets $pin]
        }
        if {[dict exists $new_nets $pin]} {
            set new_net [dict get $new_nets $pin]
        }
        if {$old_net eq $new_net} continue
        foreach net_name [list $old_net $new_net] {
            if {$net_name eq ""} continue
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set touched $net_name $net
            }
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The detailed router misreads a stored path whose point after a turn carries a wire extension,
# joins the segments on both sides of the turn into one diagonal one, and stops (DRT-1010). It
# did so at partition pins and at the die edge on the first routed top, so every wire with an
# extended point past its first segment on a layer is routed again too.
set wire_decoder [odb::dbWireDecoder]
proc extended_turn {wire} {
    set decoder $::wire_decoder
    $decoder begin $wire
    set points 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            return 0
        }
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set points 0
        } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set points 1
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            incr points
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            if {$points >= 2} {
                return 1
            }
            incr points
        }
    }
}
set extended 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [extended_turn $wire]} {
        puts "ECO: extended point in the wire of [$net getName], routed again"
        odb::dbWire_destroy $wire
        dict set touched [$net getName] $net
        incr extended
    }
}
puts "ECO: $changed cells new, resized or moved, $swapped cells with pins on other nets,\
    $extended wires with an extended point, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/${target}_congestion.rpt

# ROUTE
filler_placement $::env(TOP_ROUTE_FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $reports/${target}_drc.rpt -verbose 1
global_connect

# ANTENNAS
for {set round 1} {$round <= $::env(TOP_ROUTE_ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas $::env(TOP_ROUTE_DIODE) -iterations 1 -ratio_margin $::env(TOP_ROUTE_ANTENNA_MARGIN)
    filler_placement $::env(TOP_ROUTE_FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/${target}_drc_antenna_$round.rpt -verbose 1
    global_connect
}
set antennas [check_antennas]

# REPORT
set summary [open $reports/${target}_summary.rpt w]
puts $summary "hold_buffer_loads_moved $unshared"
puts $summary "capture_skew_buffers $skew_buffers"
puts $summary "clock_sink_buffers $clock_sinks"
puts $summary "weak_rebuffers_removed $weak_removed"
puts $summary "cells_changed $changed"
puts $summary "cells_with_pins_on_other_nets $swapped"
puts $summary "wires_extended $extended"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "antenna_nets_after $antennas"
foreach line $before {
    puts $summary "before_$line"
}
foreach line $repaired {
    puts $summary "repaired_$line"
}
close $summary
puts [exec cat $reports/${target}_summary.rpt]

write_db $out/$target.odb
