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
remove_buffers

# SCAN FLOPS
# scan_replace crashes on IHP once the power grid exists, so the swap happens before it.
set_dft_config -max_chains $::env(TOP_FLOORPLAN_SCAN_CHAINS)
scan_replace

# PARTITION ABSTRACT
set partitions {}
set sram_macros {}
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION)} {
        lappend partitions $inst
    } else {
        lappend sram_macros $inst
    }
}
if {[llength $partitions] != 4} {
    error "expected four instances of $::env(TOP_PARTITION), found [llength $partitions]"
}
set partitions [lsort -command {apply {{a b} {
    regexp {(\d+)\D*$} [$a getName] -> first
    regexp {(\d+)\D*$} [$b getName] -> second
    expr {$first - $second}
}}} $partitions]

set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# The edge that holds the partition's signal pins decides its orientations, because every copy
# must face the spine with that edge.
set pin_y 0.0
set pin_count 0
foreach mterm [$partition_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    set pin_y [expr {$pin_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr pin_count
}
if {$pin_y / $pin_count > $partition_height / 2} {
    set long_arm_orient R0
    set short_arm_orient MX
} else {
    set long_arm_orient MX
    set short_arm_orient R0
}

# The partition's TopMetal1 VDD straps repeat at one pitch, and the top's straps continue them.
set strap_x {}
foreach mpin [[$partition_master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
            lappend strap_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
}
set strap_x [lsort -real -unique $strap_x]
if {[llength $strap_x] < 2} {
    error "$::env(TOP_PARTITION) has fewer than two TopMetal1 VDD straps"
}
set strap_pitch [expr {[lindex $strap_x 1] - [lindex $strap_x 0]}]
set strap_offset [expr {[lindex $strap_x 0] - floor([lindex $strap_x 0] / $strap_pitch) * $strap_pitch}]

# CHANNELS
# Neighbouring partitions stand a whole number of strap pitches apart, so one strap pattern runs
# through all of them. The channel is the narrowest such gap above the routing minimum.
set channel [expr {ceil(($partition_width + $::env(TOP_FLOORPLAN_MIN_CHANNEL)) / $strap_pitch - 1e-6) * $strap_pitch - $partition_width}]
if {$channel > $::env(TOP_FLOORPLAN_MAX_CHANNEL)} {
    error "a channel of $channel um between partitions is wider than $::env(TOP_FLOORPLAN_MAX_CHANNEL) um"
}

# OUTLINE
# The die is the smallest L (width twice the height, top-right quarter cut away) that holds three
# partitions side by side in the long arm, the spine above them, and the fourth partition beside
# the hub in the short arm. Its width is a multiple of 60.48 um, so that the notch's corner lies
# on the site and row grids.
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin_x [expr {ceil($::env(TOP_FLOORPLAN_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(TOP_FLOORPLAN_MARGIN) / $row_height - 1e-6) * $row_height}]
set halo $::env(TOP_FLOORPLAN_HALO)
set sram_width [microns [[[lindex $sram_macros 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $sram_macros 0] getMaster] getHeight]]

set long_arm_width [expr {2 * $margin_x + 3 * $partition_width + 2 * $channel}]
set spine_width [expr {4 * ($margin_y + $partition_height + $::env(TOP_FLOORPLAN_SPINE))}]
set hub_width [expr {2 * (2 * $margin_x + $partition_width + $channel + $sram_width + 2 * $halo)}]
set grid 60.48
set die_width [expr {ceil(max($long_arm_width, $spine_width, $hub_width) / $grid - 1e-6) * $grid}]
set die_height [expr {$die_width / 2}]
set seam [expr {$die_height / 2}]
set notch_x [expr {$die_width / 2}]

set space $::env(TOP_FLOORPLAN_CORE_SPACE)
set die_outline [list 0 0 $die_width 0 $die_width $seam $notch_x $seam $notch_x $die_height 0 $die_height]
set core_outline [list $space $space [expr {$die_width - $space}] $space \
    [expr {$die_width - $space}] [expr {$seam - $space}] [expr {$notch_x - $space}] [expr {$seam - $space}] \
    [expr {$notch_x - $space}] [expr {$die_height - $space}] $space [expr {$die_height - $space}]]
initialize_floorplan -site CoreSite -die_area $die_outline -core_area $core_outline

# TRACKS
# The platform's tracks miss the cells' grid. These follow the site and the row's Metal1 tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::env(TOP_FLOORPLAN_TRACK_PITCH_X) \
        -y_offset 0 -y_pitch $::env(TOP_FLOORPLAN_TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# Partitions 0 to 2 fill the long arm from the left with their pin edge up, and partition 3
# sits in the short arm above partition 0 with its pin edge down.
set pitch_step [expr {$partition_width + $channel}]
set index 0
foreach partition [lrange $partitions 0 2] {
    set x [expr {$margin_x + $index * $pitch_step}]
    place_macro -macro_name [$partition getName] -location [list $x $margin_y] \
        -orientation $long_arm_orient -exact
    $partition setPlacementStatus FIRM
    incr index
}
set short_arm_y [expr {floor(($die_height - $margin_y - $partition_height) / $row_height + 1e-6) * $row_height}]
place_macro -macro_name [[lindex $partitions 3] getName] -location [list $margin_x $short_arm_y] \
    -orientation $short_arm_orient -exact
[lindex $partitions 3] setPlacementStatus FIRM

set spine_bottom [expr {$margin_y + $partition_height}]
set spine_top $short_arm_y
set hub_left [expr {$margin_x + $pitch_step}]

# STUB QUEUE MACROS
# The two macros face each other across a channel at the top of the hub, the lower one mirrored
# so that both pin edges meet the stub queue logic between them.
set pair_channel [expr {ceil($::env(TOP_FLOORPLAN_PAIR_CHANNEL) / $row_height) * $row_height}]
set sram_x [expr {ceil(($hub_left + $halo) / $site_width) * $site_width}]
set upper_y [expr {floor(($die_height - $space - $halo - $sram_height) / $row_height) * $row_height}]
set lower_y [expr {floor(($upper_y - $pair_channel - $sram_height) / $row_height) * $row_height}]
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram_macros] \
        y [list $lower_y $upper_y] orientation {MX R0} {
    place_macro -macro_name [$macro getName] -location [list $sram_x $y] -orientation $orientation -exact
    $macro setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $halo -halo_width_y $halo

# Row pieces shorter than a strap pitch, in the channels and beside the partitions, would miss
# either the VDD or the VSS straps, so they are removed and those spaces carry wires only.
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $strap_pitch} {
        odb::dbRow_destroy $row
        incr short_rows
    }
}

# The margin rows below the long arm and above partition 3 can be reached only across a
# partition, where every routing layer is blocked. The placer put 392 cells there, and their
# nets overflowed on the partitions, so these rows are removed too.
set margin_rows 0
set long_arm_bottom [dbu $margin_y]
set short_arm_top [dbu [expr {$short_arm_y + $partition_height}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $long_arm_bottom || [$box yMin] >= $short_arm_top} {
        odb::dbRow_destroy $row
        incr margin_rows
    }
}

# REGIONS
# The link FIFOs lie along the notch edge that their pins enter on. Each fence is a strip that
# starts at its edge and is as deep as its cells need at the fence density. Placement fills the
# fences, and the rest of the top logic follows its connections to the partitions and macros.
# The register file and counters are not fenced, because a strip at the spine's left end sent
# the dead-cell mask's 1,024 wires to all four partitions from one corner, which overflowed
# there and across partitions 0 and 3 at global route.
source [file join [file dirname [info script]] top_fences.tcl]

proc fence {name edge x0 y0 x1 y1} {
    set members [fence_members [dict get $::fence_units $name]]
    if {![llength $members]} {
        error "no instance matches the patterns of region $name"
    }
    set cell_area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }

    set need [expr {$cell_area / $::env(TOP_FLOORPLAN_FENCE_DENSITY)}]
    switch $edge {
        right { set x0 [expr {$x1 - $need / ($y1 - $y0)}] }
        top { set y0 [expr {$y1 - $need / ($x1 - $x0)}] }
        left { set x1 [expr {$x0 + $need / ($y1 - $y0)}] }
    }
    foreach macro [macro_instances] {
        set outline [$macro getBBox]
        if {[microns [$outline xMin]] < $x1 && [microns [$outline xMax]] > $x0 &&
            [microns [$outline yMin]] < $y1 && [microns [$outline yMax]] > $y0} {
            error "region $name reaches over [$macro getName]"
        }
    }

    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    return [format "%s %d cells, %.0f um2, %.1f x %.1f um" $name [llength $members] $cell_area \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

set edge_links [fence edge_links right $hub_left $seam [expr {$notch_x - $space}] [expr {$die_height - $space}]]
set floor_links [fence floor_links top $notch_x $spine_bottom [expr {$die_width - $space}] [expr {$seam - $space}]]

# TIE CELLS
repair_tie_fanout -separation 2 [tie_pin sg13g2_tielo L_LO]
repair_tie_fanout -separation 2 [tie_pin sg13g2_tiehi L_HI]

# PINS
# Each group is spread evenly along its stretch of edge in data-flow order, on the tracks of the
# edge's pin layer. Links 0 to 5 enter on the notch's upright edge, links 6 to 11 with the link
# clock and reset on its lower edge, the stub port on the bottom edge under the channel below
# the hub, and the AXI4-Lite, fast control and scan ports on the left edge across the spine.
proc link_ports {first last} {
    set names {}
    for {set link $first} {$link <= $last} {incr link} {
        for {set bit 0} {$bit < 32} {incr bit} {
            lappend names "link_data\[[expr {32 * $link + $bit}]\]"
        }
        lappend names "link_valid\[$link\]" "link_ready\[$link\]"
    }
    return $names
}

# Pins on an upright edge use the horizontal layer on its y tracks, those on a level edge the
# vertical layer on its x tracks. The pins are not forced to the die boundary, because that
# option takes the bounding box of the L and would put the link pins across the notch.
# Each pin lies on the core side of its edge, since the die ends at the edge, and inward is +1
# or -1 along the edge's normal.
proc pin_group {names edge_at from to upright inward} {
    if {$upright} {
        set layer $::env(TOP_FLOORPLAN_PIN_LAYER_H)
        set track $::env(TOP_FLOORPLAN_TRACK_PITCH_Y)
        set size {1.0 0.24}
    } else {
        set layer $::env(TOP_FLOORPLAN_PIN_LAYER_V)
        set track $::env(TOP_FLOORPLAN_TRACK_PITCH_X)
        set size {0.24 1.0}
    }
    set step [expr {floor(($to - $from) / [llength $names] / $track) * $track}]
    if {$step < $::env(TOP_FLOORPLAN_PIN_DISTANCE) * $track} {
        error "[llength $names] pins do not fit between $from and $to um"
    }
    set first [expr {ceil(($from + $step / 2) / $track) * $track}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $step}]
        set depth [expr {$edge_at + $inward * [lindex $size [expr {$upright ? 0 : 1}]] / 2.0}]
        if {$upright} {
            set location [list $depth $along]
        } else {
            set location [list $along $depth]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

pin_group [link_ports 0 5] $notch_x $seam $die_height 1 -1
pin_group [concat link_clk link_rst_n [link_ports 6 11]] $seam $notch_x $die_width 0 -1

set stub_names [list stub_ready stub_valid]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend stub_names "stub_data\[$bit\]"
}
set stub_middle [expr {$margin_x + $partition_width + $channel / 2}]
set stub_spread $::env(TOP_FLOORPLAN_STUB_SPREAD)
pin_group $stub_names 0 [expr {$stub_middle - $stub_spread / 2}] [expr {$stub_middle + $stub_spread / 2}] 0 1

set left_names {}
foreach pattern $::env(TOP_FLOORPLAN_LEFT_PINS) {
    set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name] || $name in $left_names} continue
        set name
    }]]
    if {![llength $matched]} {
        error "TOP_FLOORPLAN_LEFT_PINS pattern $pattern matches no further port"
    }
    lappend left_names {*}$matched
}
pin_group $left_names 0 $spine_bottom $spine_top 1 1

# CHECKS
set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "[llength $unplaced] ports are unplaced, [lindex $unplaced 0] among them"
}
foreach macro [macro_instances] {
    set box [$macro getBBox]
    foreach other [macro_instances] {
        if {$other eq $macro} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "[$macro getName] overlaps [$other getName]"
        }
    }
}

# REPORT
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
}
set report [open $reports/floorplan.rpt w]
puts $report "cells $cell_count"
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "partition_um %.2f %.2f %s %s" $partition_width $partition_height $long_arm_orient $short_arm_orient]
puts $report [format "strap_pitch_um %.2f offset %.2f" $strap_pitch $strap_offset]
puts $report [format "channel_um %.2f" $channel]
puts $report [format "spine_um %.2f to %.2f" $spine_bottom $spine_top]
puts $report [format "hub_um %.2f %.2f" [expr {$notch_x - $hub_left}] $seam]
puts $report [format "width_um long_arm %.2f spine %.2f hub %.2f" $long_arm_width $spine_width $hub_width]
puts $report "short_rows_removed $short_rows"
puts $report "margin_rows_removed $margin_rows"
foreach fenced [list $edge_links $floor_links] {
    puts $report "region $fenced"
}
close $report

write_db $out/floorplan.odb
