source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $out/synth.v
link_design $::env(DESIGN)
read_constraints
check_constraints

set block [ord::get_db_block]

# ABC BUFFERS
# Synthesis counts its size without these, and the placer buffers again where wires need it.
remove_buffers

# SCAN FLOPS
# scan_replace crashes on IHP once the power grid exists, so the swap happens here, before the
# core is sized on the larger scan flops.
set_dft_config -max_chains $::env(FLOORPLAN_SCAN_CHAINS)
scan_replace

set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCE] eq "NULL" && [$inst findITerm SCD] eq "NULL"} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops]} {
    error "[llength $plain_flops] flip-flops have no scan twin, [lindex $plain_flops 0] among them"
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# The tie repair below gives every tied pin a tie cell of its own, so those count from the start.
set tie_loads 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr tie_loads [expr {[llength [[$iterm getNet] getITerms]] - 2}]
        }
    }
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set cell_area [expr {$cell_area + $tie_loads * [microns [$tie_master getWidth]] * [microns [$tie_master getHeight]]}]
incr cell_count $tie_loads
set core_area [expr {($cell_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]

set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
proc rows_up {length} {
    global row_height
    return [expr {ceil($length / $row_height - 1e-6) * $row_height}]
}

set macros [macro_instances]
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set channel [expr {$::env(FLOORPLAN_CHANNEL_ROWS) * $row_height}]
set pair_gap [expr {$::env(FLOORPLAN_PAIR_GAP_ROWS) * $row_height}]

# The column stacks the pairs from the core's bottom edge, each macro on a row boundary.
set macro_rows {}
set y 0.0
foreach step [list 0 $channel $pair_gap $channel] {
    set y [expr {[rows_up $y] + $step}]
    lappend macro_rows $y
    set y [expr {$y + $macro_height}]
}
set column_top [rows_up $y]
set least_height [expr {$column_top + $::env(FLOORPLAN_TOP_ROWS) * $row_height}]

# The die width is (m + 1/2) strap pitches, so that the TopMetal1 straps map onto themselves
# under MY and R180. The core takes the widest such width that keeps the least height, and the
# height then grows to the utilization.
# The core starts on the site and row grids of the die.
set margin [expr {ceil($::env(FLOORPLAN_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [rows_up $::env(FLOORPLAN_MARGIN)]
set pitch $::env(PDN_STRAP_PITCH)
set widest [expr {$core_area / $least_height + 2 * $margin}]
set straps [expr {int(floor($widest / $pitch - 0.5))}]
set die_width [expr {($straps + 0.5) * $pitch}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [rows_up [expr {$core_area / $core_width}]]
if {$core_height < $least_height} {
    set core_height $least_height
}
set die_height [expr {$core_height + 2 * $margin_y}]
if {$core_width < $macro_width + 2 * $::env(FLOORPLAN_HALO) + 100.0} {
    error "a core of $core_width um leaves no strip beside the macro column"
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The platform's tracks miss the cells' grid. These follow the site (0.48 um) and the row's
# nine Metal1 tracks (0.42 um).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::env(FLOORPLAN_TRACK_PITCH_X) \
        -y_offset 0 -y_pitch $::env(FLOORPLAN_TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO PAIRS
# Two macros form a pair when their read data meets in the same capture registers.
set pairs {}
set unpaired $macros
while {[llength $unpaired]} {
    set first [lindex $unpaired 0]
    set unpaired [lrange $unpaired 1 end]
    set flops [capture_flops $first]
    set partner ""
    foreach other $unpaired {
        foreach flop [capture_flops $other] {
            if {$flop in $flops} {
                set partner $other
                break
            }
        }
        if {$partner ne ""} break
    }
    if {$partner eq ""} {
        error "[$first getName] shares no capture register with another macro"
    }
    set unpaired [lsearch -all -inline -not -exact $unpaired $partner]
    lappend pairs [list $first $partner]
}
if {[llength $pairs] != 2} {
    error "expected two macro pairs, found [llength $pairs]"
}

# MACRO PLACEMENT
# In each pair the lower macro is mirrored (MX) so that both pin edges face the shared channel.
if {$::env(FLOORPLAN_MACRO_SIDE) eq "right"} {
    set macro_x [expr {$margin + $core_width - $macro_width}]
} else {
    set macro_x $margin
}
set slot 0
foreach pair $pairs {
    foreach macro $pair orientation {MX R0} {
        set macro_y [expr {$margin_y + [lindex $macro_rows $slot]}]
        place_macro -macro_name [$macro getName] -location [list $macro_x $macro_y] \
            -orientation $orientation -exact
        $macro setPlacementStatus FIRM
        incr slot
    }
}

# KEEP-OUTS
# Rows under the macros and their halos are removed. Between the back edges of the two pairs
# the halos meet, so no row is left there.
cut_rows -halo_width_x $::env(FLOORPLAN_HALO) -halo_width_y $::env(FLOORPLAN_HALO)

# TIE CELLS
# Each tied macro input gets a tie cell of its own beside the pin.
repair_tie_fanout -separation 2 [tie_pin sg13g2_tielo L_LO]
repair_tie_fanout -separation 2 [tie_pin sg13g2_tiehi L_HI]

# PINS
# Every pin lies on the top edge, which faces the top's spine, in data-flow order from left to
# right and spread evenly over the edge.
set ordered {}
foreach pattern $::env(FLOORPLAN_PIN_ORDER) {
    set matched {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $ordered} {
            lappend matched [$bterm getName]
        }
    }
    if {![llength $matched]} {
        error "FLOORPLAN_PIN_ORDER pattern $pattern matches no port"
    }
    lappend ordered {*}[lsort -dictionary $matched]
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
    error "FLOORPLAN_PIN_ORDER leaves [expr {[llength [$block getBTerms]] - [llength $ordered]}] ports out"
}

if {$::env(FLOORPLAN_PIN_EDGE) ne "top"} {
    error "the pin placement serves the top edge only"
}
set track $::env(FLOORPLAN_TRACK_PITCH_X)
set pin_pitch [expr {floor($core_width / [llength $ordered] / $track) * $track}]
set first_x [expr {$margin + floor(($core_width - $pin_pitch * ([llength $ordered] - 1)) / 2 / $track) * $track}]
set index 0
foreach name $ordered {
    set pin_x [expr {$first_x + $index * $pin_pitch}]
    place_pin -pin_name $name -layer $::env(FLOORPLAN_PIN_LAYER) -location [list $pin_x $die_height] \
        -pin_size {0.24 1.0} -force_to_die_boundary
    incr index
}

# CHECKS
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [dbu $margin] || [$box xMax] > [dbu [expr {$margin + $core_width}]] ||
        [$box yMin] < [dbu $margin_y] || [$box yMax] > [dbu [expr {$margin_y + $core_height}]]} {
        error "[$macro getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "[$macro getName] overlaps [$other getName]"
        }
    }
}

# REPORT
set report [open $reports/floorplan.rpt w]
puts $report "cells $cell_count"
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach pair $pairs {
    puts $report "pair [lmap macro $pair {$macro getName}]"
}
close $report

write_db $out/floorplan.odb
