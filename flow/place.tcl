source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] channels.tcl]

load_checkpoint pdn
set block [ord::get_db_block]

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5. The adjustments keep Metal2 free for pin access, which
# halved detailed routing at this size, and the placer's congestion estimate reads them too.
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS)
foreach {layer adjustment} $::env(PLACE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# EARLY SRAM CLOCK
apply_early_sram_clock

# CHANNELS
# The channels hold the capture registers and the bank-select gates in front of them, set by
# script under the macro pin that each register captures and held FIRM through global
# placement. Soft blockages keep all other logic out, because nets from cells strewn into a
# channel had to cross the macros, where only Metal5 runs, and global routing overflowed. A
# region over the channel instead made the placer diverge (GPL-0307).
proc capture_cone {flop} {
    set xs {}
    set cells {}
    set frontier [list $flop]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
                foreach source [[$iterm getNet] getITerms] {
                    if {![$source isOutputSignal]} continue
                    set driver [$source getInst]
                    if {[[$driver getMaster] isBlock]} {
                        if {[string match A_DOUT* [[$source getMTerm] getName]]} {
                            set box [$source getBBox]
                            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                        }
                    } elseif {![[$driver getMaster] isSequential] && [llength [[$source getNet] getITerms]] == 2} {
                        lappend next $driver
                        lappend cells $driver
                    }
                }
            }
        }
        set frontier $next
    }
    if {![llength $xs]} {
        error "[$flop getName] is reached from no macro read pin"
    }
    # Sorted by database id, since a list of handles sorts by memory address.
    set cells [lsort -unique -command {apply {{a b} {expr {[$a getId] - [$b getId]}}}} $cells]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $cells]
}

set halo [dbu $::env(FLOORPLAN_HALO)]
set core [$block getCoreArea]
set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [macro_instances]]
set held {}
foreach {lower upper} $column {
    set bottom [expr {[[$lower getBBox] yMax] + $halo}]
    set top [expr {[[$upper getBBox] yMin] - $halo}]
    set middle [expr {($bottom + $top) / 2}]
    set left [expr {[[$lower getBBox] xMin] - $halo}]

    # Rows of the channel, nearest the middle first
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
            lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}] $row]
        }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

    # Each register goes with its gates, as one span, into the free row position nearest the pin
    set groups {}
    foreach name [capture_flops $lower] {
        set inst [$block findInst $name]
        lassign [capture_cone $inst] pin_x cells
        lappend groups [list $pin_x [concat $cells [list $inst]]]
    }
    set used [dict create]
    foreach group [lsort -integer -index 0 $groups] {
        lassign $group pin_x members
        set width 0
        foreach inst $members {
            incr width [[$inst getMaster] getWidth]
        }
        set placed 0
        foreach row $rows {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set x [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site) * $site}]
            set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
            set free 1
            if {[dict exists $used $row]} {
                foreach span [dict get $used $row] {
                    if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                        set free 0
                        break
                    }
                }
            }
            if {!$free} continue
            dict lappend used $row [list $x [expr {$x + $width}]]
            foreach inst $members {
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus FIRM
                lappend held $inst
                incr x [[$inst getMaster] getWidth]
            }
            set placed 1
            break
        }
        if {!$placed} {
            error "no room in the channel for [[lindex $members end] getName]"
        }
    }

    # A tie cell whose pin lies in the channel goes on the channel row nearest that pin. The
    # floorplan leaves some ties in the halo, where no row is, and the placer then drew them
    # out into the strip, so that 103 tie nets crossed the channel mouths.
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set loads {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
            }
        }
        if {[llength $loads] != 1} continue
        set pin [[lindex $loads 0] getBBox]
        if {[$pin xCenter] < $left || [$pin yCenter] < [[$lower getBBox] yMax] - $halo ||
            [$pin yCenter] > [[$upper getBBox] yMin] + $halo} continue
        set nearest [lindex [lsort -integer -index 0 [lmap row $rows {
            list [expr {abs([[$row getBBox] yCenter] - [$pin yCenter])}] $row
        }]] 0 1]
        set row_box [$nearest getBBox]
        set x [expr {min(max([$pin xCenter], [$row_box xMin]), [$row_box xMax] - [[$inst getMaster] getWidth])}]
        $inst setOrient [$nearest getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        lappend held $inst
    }

    set blockage [odb::dbBlockage_create $block $left [[$lower getBBox] yMax] [$core xMax] [[$upper getBBox] yMin]]
    $blockage setSoft
}
puts "[llength $held] cells held in the channels"

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_chains.tcl]
global_connect

# The flow times the scan enable as a port on clk, so that the shift paths get hold repair too.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk [expr {0.4 * $::env(CLOCK_PERIOD)}] [get_ports scan_en]

# PORT BUFFERS
# Every port that switches gets a buffer beside its pin. Setup repair from here on runs without
# buffer removal, which would take them out again as needless.
buffer_ports -inputs -outputs -buffer_cell $::env(PLACE_PORT_BUFFER)
detailed_placement

# REPAIR
# Repair puts buffers by their loads, so some land in a channel with a net into the other
# channel or above the column, and those are moved to the channel's mouth. A move lengthens the
# moved cells' wires, so repair runs again after it, until a round moves nothing.
set round 0
while 1 {
    incr round
    estimate_parasitics -placement
    repair_design
    detailed_placement
    repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_buffer_removal
    detailed_placement
    set moved [clear_channel_crossings]
    puts "repair round $round moved $moved cells"
    if {$moved == 0} break
    if {$round >= $::env(PLACE_REPAIR_ROUNDS)} {
        error "$moved cells still cross between channels after $round repair rounds"
    }
    detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# CHECKS
global_connect
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/place.odb
