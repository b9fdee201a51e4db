source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]

load_checkpoint pdn
set block [ord::get_db_block]

# ROUTING LAYERS
set_routing_layers -signal $::env(TOP_PLACE_SIGNAL_LAYERS)
foreach {layer adjustment} $::env(TOP_PLACE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# EARLY SRAM CLOCK
# The stub queue macros will be clocked about 0.8 ns ahead of the registers to clear their input
# hold, so placement already times their address and data stages against that clock.
set sram_cells [lmap inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION)} continue
    [$inst getMaster] getName
}]
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ [lindex $sram_cells 0]" *] \
    -filter "lib_pin_name == A_CLK"]
if {[llength $sram_clocks] != [llength $sram_cells]} {
    error "found [llength $sram_clocks] clock pins on [llength $sram_cells] stub queue macros"
}
set_clock_latency -$::env(TOP_PLACE_EARLY_SRAM_CLOCK) $sram_clocks

# GLOBAL PLACEMENT
# The global placer cannot take the floorplan's fences on the L die: it counts the notch as fixed
# area inside every region (GPL-0302, a negative target density) and diverges, and the
# legalizer then refuses the fenced cells (DPL-0017). The fences are kept free of other cells by
# blockages while the placer runs instead.
set blockages {}
foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    lappend blockages [odb::dbBlockage_create $block [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
}
# The rows east of the notch line, under the notch and beside partition 2, are kept free too, so
# that only the floor link FIFOs and the third mask lane stand there. The spine under the notch
# then carries the links' read sides and the partitions' wires, and no logic of the hub spreads
# into it.
set die [$block getDieArea]
lappend blockages [odb::dbBlockage_create $block [expr {[$die xMax] / 2}] [$die yMin] [$die xMax] [expr {[$die yMax] / 2}]]
# The timing-driven placer's own buffers are dropped, because the fenced units move after it and
# their buffers would stay behind, across the spine.
global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven -keep_resize_below_overflow 0
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
write_db $out/global.odb

# STUB READY
# stub_ready gets its first buffer here, so that the stub port's fence takes it to the rows at
# its pin.
insert_buffer -buffer_cell $::env(TOP_PLACE_STUB_READY_BUFFER) -net stub_ready \
    -buffer_name stub_ready_buffer -net_name stub_ready_buffered

# STUB OUTPUTS
# Each stub output gets a buffer of its own here, which the stub port's fence takes to the rows
# at its pin. The buffer drives the port alone, so the registers that drive the outputs, which
# stay in the hub (the floorplan note, Stub port rows), keep their other loads on their own
# wire.
set output_buffer [[ord::get_db] findMaster $::env(TOP_PLACE_STUB_OUTPUT_BUFFER)]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![string match stub_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set name [$bterm getName]
    set index [regsub -all {[^0-9]} $name {}]
    set suffix [expr {$index eq "" ? [string map {stub_ {}} $name] : "data_$index"}]
    set wire [$bterm getNet]
    set driver [$wire getFirstOutput]
    if {$driver eq "NULL"} {
        error "$name has no driver"
    }
    set buffer [odb::dbInst_create $block $output_buffer stub_out_buffer_$suffix]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    # The port keeps its net, which the buffer now drives; the register and its other loads move
    # to a net of their own.
    set inner [odb::dbNet_create $block stub_out_$suffix]
    foreach iterm [$wire getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    foreach mterm [$output_buffer getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        [$buffer findITerm [$mterm getName]] connect [expr {[$mterm getIoType] eq "OUTPUT" ? $wire : $inner}]
    }
    if {[[$wire getFirstOutput] getInst] ne $buffer || [llength [$wire getITerms]] != 1} {
        error "the buffer of $name does not drive its port alone"
    }
}

# FENCES
# Each fenced unit is spread evenly over its strip by the rank of each cell's target in x and y.
# A member's target is the mean of the fixed pins it reaches, ports and partition pins, or else
# the mean of its anchored neighbours', spread outward over nets of up to TOP_PLACE_FENCE_FANOUT
# loads. A member that reaches no anchor keeps the placer's point. A link strip is split among
# its links by their pins, so that each FIFO stands at its own pins.
source [file join [file dirname [info script]] top_fences.tcl]
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fence_targets {members} {
    foreach inst $members {
        set member($inst) 1
    }
    set frontier {}
    foreach inst $members {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    set box [$bpin getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] isBlock]} {
                    lassign [pin_point $other] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count} {
            set target($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            lappend frontier $inst
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach inst $members {
            if {[info exists target($inst)]} continue
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                set pins [$net getITerms]
                if {[llength $pins] > $::env(TOP_PLACE_FENCE_FANOUT) + 1} continue
                foreach other $pins {
                    set neighbour [$other getInst]
                    if {[info exists target($neighbour)]} {
                        lassign $target($neighbour) x y
                        incr sum_x $x
                        incr sum_y $y
                        incr count
                    }
                }
            }
            if {$count} {
                set found($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
                lappend next $inst
            }
        }
        foreach inst $next {
            set target($inst) $found($inst)
        }
        array unset found
        set frontier $next
    }
    set targets {}
    foreach inst $members {
        if {[info exists target($inst)]} {
            dict set targets $inst $target($inst)
        } else {
            dict set targets $inst [$inst getLocation]
        }
    }
    return $targets
}

proc spread {targets x0 y0 x1 y1} {
    set members [dict keys $targets]
    set count [llength $members]
    if {!$count} return
    set widest 0
    set tallest 0
    foreach inst $members {
        set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
        set tallest [expr {max($tallest, [[$inst getMaster] getHeight])}]
    }
    set span_x [expr {$x1 - $x0 - $widest}]
    set span_y [expr {$y1 - $y0 - $tallest}]
    set by_x [lsort -command [list apply {{targets a b} {
        expr {[lindex [dict get $targets $a] 0] - [lindex [dict get $targets $b] 0]}}} $targets] $members]
    set by_y [lsort -command [list apply {{targets a b} {
        expr {[lindex [dict get $targets $a] 1] - [lindex [dict get $targets $b] 1]}}} $targets] $members]
    set rank 0
    foreach inst $by_x {
        set new_x($inst) [expr {$x0 + round(($rank + 0.5) / $count * $span_x)}]
        incr rank
    }
    set rank 0
    foreach inst $by_y {
        $inst setLocation $new_x($inst) [expr {$y0 + round(($rank + 0.5) / $count * $span_y)}]
        incr rank
    }
}

foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    set targets [fence_targets [fence_cells [$region getName]]]
    lassign [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] x0 y0 x1 y1
    if {![string match *_links [$region getName]]} {
        spread $targets $x0 $y0 $x1 $y1
        continue
    }

    # Link strips: each link takes the stretch from the midpoint to its lower neighbour's pins
    # to the midpoint to its upper neighbour's.
    set upright [expr {$y1 - $y0 > $x1 - $x0}]
    set centres {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^link_(data|valid|ready)\[(\d+)\]$} [$bterm getName] -> kind index]} continue
        set link [expr {$kind eq "data" ? $index / 32 : $index}]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        dict lappend centres $link [expr {$upright ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    }
    set groups {}
    dict for {inst point} $targets {
        regexp {^g_link\[(\d+)\]} [string map {\\ {} / .} [$inst getName]] -> link
        dict set groups $link $inst $point
    }
    set links [lsort -integer [dict keys $groups]]
    set middles {}
    foreach link $links {
        set points [dict get $centres $link]
        lappend middles [expr {([tcl::mathfunc::min {*}$points] + [tcl::mathfunc::max {*}$points]) / 2.0}]
    }
    set order [lsort -real -indices $middles]
    set low [expr {$upright ? $y0 : $x0}]
    set high [expr {$upright ? $y1 : $x1}]
    for {set position 0} {$position < [llength $order]} {incr position} {
        set link [lindex $links [lindex $order $position]]
        set from [expr {$position == 0 ? $low :
            round(([lindex $middles [lindex $order $position]] + [lindex $middles [lindex $order [expr {$position - 1}]]]) / 2)}]
        set to [expr {$position == [llength $order] - 1 ? $high :
            round(([lindex $middles [lindex $order $position]] + [lindex $middles [lindex $order [expr {$position + 1}]]]) / 2)}]
        if {$upright} {
            spread [dict get $groups $link] $x0 $from $x1 $to
        } else {
            spread [dict get $groups $link] $from $y0 $to $y1
        }
    }
}
join_fences
legalize_in_fences

# SCAN CHAINS
source [file join [file dirname [info script]] top_scan_chains.tcl]
connect_supplies
join_fences
legalize_in_fences

# SCAN ENABLE
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk [expr {0.4 * $::env(CLOCK_PERIOD)}] [get_ports scan_en]
relax_scan_enable

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
join_fences
legalize_in_fences

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN)
join_fences
legalize_in_fences
check_placement -verbose

# CHECKS
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/place.odb
