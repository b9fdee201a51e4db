# SETTINGS
source [file join [file dirname [info script]] check_common.tcl]
read_settings

# The floorplan database has no power grid yet, and placement adds and resizes cells in the
# fences, so a few checks depend on the stage.
set stage $::env(TOP_CHECK_STAGE)
if {$stage ni {floorplan place}} {
    error "TOP_CHECK_STAGE is $stage, not floorplan or place"
}

# TARGETS OF THE SETTINGS
set channel_limit 50.0
set metal_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if {[setting TOP_FLOORPLAN_MAX_CHANNEL] > $channel_limit} {
    fail "TOP_FLOORPLAN_MAX_CHANNEL is [setting TOP_FLOORPLAN_MAX_CHANNEL] um, above the $channel_limit um limit"
}
foreach name {TOP_FLOORPLAN_PIN_LAYER_H TOP_FLOORPLAN_PIN_LAYER_V} {
    if {[lsearch $metal_order [setting $name]] < 0 || [lsearch $metal_order [setting $name]] > 4} {
        fail "$name [setting $name] lies above Metal5"
    }
}
foreach name {TOP_PLACE_SIGNAL_LAYERS TOP_ROUTE_SIGNAL_LAYERS TOP_ROUTE_CLOCK_LAYERS} {
    set top_signal_layer [lindex [split [setting $name] -] end]
    if {[lsearch $metal_order $top_signal_layer] < 0 || [lsearch $metal_order $top_signal_layer] > 4} {
        fail "$name reaches $top_signal_layer, above Metal5"
    }
}

# DATABASE
read_db $::env(TOP_CHECK_DB)
puts "$stage stage, $::env(TOP_CHECK_DB)"
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc label {inst} {
    string map {\\ {}} [$inst getName]
}
proc um {value} {
    global units
    expr {double($value) / $units}
}

# L OUTLINE
# The die is a 2:1 box with its top-right quarter cut away.
set die [$block getDieArea]
set left [$die xMin]
set bottom [$die yMin]
set width [expr {[$die xMax] - $left}]
set height [expr {[$die yMax] - $bottom}]
set notch_x [expr {$left + $width / 2}]
set seam [expr {$bottom + $height / 2}]
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
}
set corners [lsort -unique $corners]
set expected [lsort [list [list $left $bottom] [list [$die xMax] $bottom] [list [$die xMax] $seam] \
    [list $notch_x $seam] [list $notch_x [$die yMax]] [list $left [$die yMax]]]]
puts [format "die %.2f x %.2f um, corners %s" [um $width] [um $height] \
    [join [lmap corner $corners {format "(%.2f %.2f)" [um [lindex $corner 0]] [um [lindex $corner 1]]}]]]
if {$width != 2 * $height} {
    fail [format "the die is %.2f x %.2f um, not twice as wide as it is tall" [um $width] [um $height]]
}
if {$corners ne $expected} {
    fail "the die outline has the corners $corners, not the L $expected"
}

# MACROS
set partition_master $::env(TOP_PARTITION)
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq $partition_master} {
        lappend partitions $inst
    } else {
        lappend srams $inst
    }
}
if {[llength $partitions] != 4} {
    fail "[llength $partitions] instances of $partition_master, not four"
}
set partitions [lsort -command {apply {{a b} {
    regexp {(\d+)\D*$} [label $a] -> first
    regexp {(\d+)\D*$} [label $b] -> second
    expr {$first - $second}
}}} $partitions]

# Every macro lies inside the die, clear of the notch and of every other macro.
set macros [concat $partitions $srams]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < $left || [$box yMin] < $bottom || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "[label $macro] reaches outside the die"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $seam} {
        fail "[label $macro] overlaps the notch"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            fail "[label $macro] overlaps [label $other]"
        }
    }
}

# PARTITION ORIENTATION
# The abstract's pin edge gives the orientations: pins on its top edge put partitions 0 to 2 in
# R0 and partition 3 in MX, and pins on its bottom edge swap them.
set master [[lindex $partitions 0] getMaster]
set pin_y 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pin_count
}
if {$pin_y / $pin_count > [$master getHeight] / 2.0} {
    set orientations {R0 R0 R0 MX}
} else {
    set orientations {MX MX MX R0}
}
foreach partition $partitions orientation $orientations side {up up up down} {
    set placed [$partition getOrient]
    puts "[label $partition] $placed at [format "%.2f %.2f" [um [[$partition getBBox] xMin]] [um [[$partition getBBox] yMin]]]"
    if {$placed ni {R0 MX MY R180}} {
        fail "[label $partition] is turned to $placed"
    }
    if {$placed ne $orientation} {
        fail "[label $partition] lies $placed, not $orientation"
    }

    # The placed pins must face the spine: up in the long arm, down in the short arm.
    set box [$partition getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$partition getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        fail "[label $partition] has no connected signal pin"
    } elseif {($side eq "up") != ($sum / $count > $middle)} {
        fail "the pins of [label $partition] do not face $side to the spine"
    }
}

# ARMS AND CHANNELS
# Partitions 0 to 2 stand side by side in the long arm, and partition 3 above partition 0.
lassign $partitions first second third fourth
foreach {one two} [list $first $second $second $third] {
    set gap [um [expr {[[$two getBBox] xMin] - [[$one getBBox] xMax]}]]
    puts [format "channel between %s and %s %.2f um" [label $one] [label $two] $gap]
    if {[[$one getBBox] yMin] != [[$two getBBox] yMin]} {
        fail "[label $one] and [label $two] do not stand on one line"
    }
    if {$gap < [setting TOP_FLOORPLAN_MIN_CHANNEL]} {
        fail [format "the channel between %s and %s is %.2f um, below the floorplan's %s um" \
            [label $one] [label $two] $gap [setting TOP_FLOORPLAN_MIN_CHANNEL]]
    }
    if {$gap > min([setting TOP_FLOORPLAN_MAX_CHANNEL], $channel_limit)} {
        fail [format "the channel between %s and %s is %.2f um, above %s um" [label $one] [label $two] \
            $gap [expr {min([setting TOP_FLOORPLAN_MAX_CHANNEL], $channel_limit)}]]
    }
}
if {[[$fourth getBBox] yMin] < $seam || [[$fourth getBBox] xMax] > $notch_x} {
    fail "[label $fourth] does not stand in the short arm"
}
if {[[$fourth getBBox] xMin] != [[$first getBBox] xMin]} {
    fail "[label $fourth] does not stand above [label $first]"
}

# STUB QUEUE MACROS
# The two macros face each other in one column, the lower one mirrored.
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
if {[llength $srams] != 2} {
    fail "[llength $srams] SRAMs at the top, not two"
} else {
    lassign $srams lower upper
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
        fail "the stub queue macros lie [$lower getOrient] under [$upper getOrient], not MX under R0"
    }
    if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin]} {
        fail "the stub queue macros do not stand in one column"
    }
    if {[[$lower getBBox] xMin] < $notch_x - $width / 4 || [[$lower getBBox] yMin] < $seam} {
        fail "the stub queue macros are not in the hub"
    }
}

# PIN SIDES
# Each pin must end on its edge of the L, with its centre within its stretch of that edge. The
# floorplan puts a pin on the core side of its edge, so one side of its shape lies on the edge.
set spine_bottom [[$first getBBox] yMax]
set spine_top [[$fourth getBBox] yMin]
set stub_middle [expr {([[$first getBBox] xMax] + [[$second getBBox] xMin]) / 2.0}]
set stub_half [expr {[setting TOP_FLOORPLAN_STUB_SPREAD] * $units / 2.0}]
set groups [list \
    notch_upright [list x $notch_x $seam [$die yMax]] \
    notch_lower [list y $seam $notch_x [$die xMax]] \
    stub [list y $bottom [expr {$stub_middle - $stub_half}] [expr {$stub_middle + $stub_half}]] \
    left [list x $left $spine_bottom $spine_top]]
set left_patterns [setting TOP_FLOORPLAN_LEFT_PINS]
set counts {}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set group ""
    if {[regexp {^link_data\[(\d+)\]$} $name -> bit]} {
        set group [expr {$bit / 32 < 6 ? "notch_upright" : "notch_lower"}]
    } elseif {[regexp {^link_(valid|ready)\[(\d+)\]$} $name -> kind link]} {
        set group [expr {$link < 6 ? "notch_upright" : "notch_lower"}]
    } elseif {$name in {link_clk link_rst_n}} {
        set group notch_lower
    } elseif {[string match stub_* $name]} {
        set group stub
    } else {
        foreach pattern $left_patterns {
            if {[string match $pattern $name]} {
                set group left
            }
        }
    }
    if {$group eq ""} {
        fail "port $name belongs to no pin group"
        continue
    }
    dict incr counts $group
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign [dict get $groups $group] axis edge from to
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[lsearch $metal_order $layer] > 4} {
                fail "pin $name lies on $layer, above Metal5"
            }
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            if {$axis eq "x"} {
                set touch [expr {min(abs([$box xMin] - $edge), abs([$box xMax] - $edge))}]
                set on [expr {$touch <= 1 && $centre_y >= $from && $centre_y <= $to}]
            } else {
                set touch [expr {min(abs([$box yMin] - $edge), abs([$box yMax] - $edge))}]
                set on [expr {$touch <= 1 && $centre_x >= $from && $centre_x <= $to}]
            }
            if {!$on} {
                lappend misplaced [format "%s (%s, at %.2f %.2f um)" $name $group [um $centre_x] [um $centre_y]]
            }
        }
    }
}
foreach group [dict keys $groups] {
    set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
    lassign [dict get $groups $group] axis edge from to
    puts [format "%-14s %3d pins, %s = %.2f um from %.2f to %.2f um" $group $count $axis [um $edge] [um $from] [um $to]]
    if {!$count} {
        fail "no pin in group $group"
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins lie off their stretch of edge, the first [lindex $misplaced 0]"
}

# DIE SIZE
# The die is the narrowest L on the 60.48 um grid that meets the long arm, hub and spine bounds,
# and the spine under the notch is at least the floorplan's spine height.
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin_x [expr {ceil([setting TOP_FLOORPLAN_MARGIN] / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil([setting TOP_FLOORPLAN_MARGIN] / $row_height - 1e-6) * $row_height}]
set partition_width [um [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [um [[[lindex $partitions 0] getMaster] getHeight]]
set channel [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set halo [setting TOP_FLOORPLAN_HALO]
set bounds [list \
    [expr {2 * $margin_x + 3 * $partition_width + 2 * $channel}] \
    [expr {4 * ($margin_y + $partition_height + [setting TOP_FLOORPLAN_SPINE])}] \
    [expr {2 * (2 * $margin_x + $partition_width + $channel + $sram_width + 2 * $halo)}]]
set expected_width [expr {ceil([tcl::mathfunc::max {*}$bounds] / 60.48 - 1e-6) * 60.48}]
set spine_under_notch [um [expr {$seam - $spine_bottom}]]
puts [format "die width %.2f um, bounds long arm %.2f spine %.2f hub %.2f, expected %.2f um" \
    [um $width] {*}$bounds $expected_width]
puts [format "spine %.2f um under the notch, %.2f um over partition 0" $spine_under_notch \
    [um [expr {$spine_top - $spine_bottom}]]]
if {abs([um $width] - $expected_width) > 0.005} {
    fail [format "the die is %.2f um wide, not the %.2f um that its bounds give" [um $width] $expected_width]
}
if {$spine_under_notch < [setting TOP_FLOORPLAN_SPINE] - 0.005} {
    fail [format "the spine under the notch is %.2f um, below the floorplan's %s um" $spine_under_notch \
        [setting TOP_FLOORPLAN_SPINE]]
}

# STUB PORT ROWS
# A row piece in the bottom margin under the channel between partitions 0 and 1 holds the stub
# port's registers and buffers, a row clear of the partitions, with rails on the placed top.
set stub_rows {}
foreach row [$block getRows] {
    if {[string match stub_row_* [$row getName]]} {
        lappend stub_rows $row
    }
}
set foot_box {}
if {[llength $stub_rows] < 2} {
    fail "[llength $stub_rows] stub port rows, not two or more"
} else {
    set foot_x0 {}
    set foot_y0 {}
    set foot_x1 {}
    set foot_y1 {}
    foreach row $stub_rows {
        set box [$row getBBox]
        lappend foot_x0 [$box xMin]
        lappend foot_y0 [$box yMin]
        lappend foot_x1 [$box xMax]
        lappend foot_y1 [$box yMax]
    }
    set foot_box [list [um [tcl::mathfunc::min {*}$foot_x0]] [um [tcl::mathfunc::min {*}$foot_y0]] \
        [um [tcl::mathfunc::max {*}$foot_x1]] [um [tcl::mathfunc::max {*}$foot_y1]]]
    lassign $foot_box foot_left foot_bottom foot_right foot_top
    puts [format "stub port rows %d, %.2f to %.2f um, y %.2f to %.2f um" [llength $stub_rows] {*}[lrange $foot_box 0 0] \
        $foot_right $foot_bottom $foot_top]
    if {$foot_left > [um $stub_middle] || $foot_right < [um $stub_middle]} {
        fail "the stub port rows do not span the channel between [label $first] and [label $second]"
    }
    if {abs(($foot_right - $foot_left) - [setting TOP_FLOORPLAN_STUB_ROWS_WIDTH]) > $site_width} {
        fail [format "the stub port rows are %.2f um wide, not %s um" [expr {$foot_right - $foot_left}] \
            [setting TOP_FLOORPLAN_STUB_ROWS_WIDTH]]
    }
    if {$foot_top > [um [[$first getBBox] yMin]] - $row_height + 0.005} {
        fail [format "the stub port rows reach %.2f um, within a row of the partitions" $foot_top]
    }
    if {$stage eq "place"} {
        foreach net_name {VDD VSS} {
            set covered 0
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal1"} continue
                    if {[um [$wire yMax]] <= $foot_top && [um [$wire yMin]] >= $foot_bottom - $row_height / 2 &&
                        [um [$wire xMin]] <= $foot_left + 0.005 && [um [$wire xMax]] >= $foot_right - 0.005} {
                        incr covered
                    }
                }
            }
            puts "stub port rows: $covered $net_name rails"
            if {$covered < [llength $stub_rows] / 2} {
                fail "the stub port rows have $covered $net_name rails across their width"
            }
        }
    }
}

# FENCES
# Each fence of flow/top_fences.tcl is a region with one box on whole rows and sites. The link
# FIFOs lie in strips along the notch edge that their pins enter on, the stub port in its rows,
# and each mask lane beside its partition's mask pins. The fixed sides come from the outline and
# the pins, and the last side lies as deep as the members, ties included, need at the fence
# density.
source [file join [file dirname [info script]] top_fences.tcl]
set space [setting TOP_FLOORPLAN_CORE_SPACE]
set density [setting TOP_FLOORPLAN_FENCE_DENSITY]
set notch_inside [expr {[um $notch_x] - $space}]
set seam_inside [expr {[um $seam] - $space}]
set strips [dict create \
    edge_links [list right {0 5} [list {} [um $seam] $notch_inside [expr {[um [$die yMax]] - $space}]]] \
    floor_links [list top {6 11} [list [um $notch_x] {} [expr {[um [$die xMax]] - $space}] $seam_inside]] \
    stub_port [list fixed {} $foot_box]]
foreach partition $partitions lane {0 1 2 3} {
    set low {}
    set high {}
    foreach iterm [$partition getITerms] {
        if {![string match cfg_dead_mask* [[$iterm getMTerm] getName]]} continue
        lappend low [um [[$iterm getBBox] xMin]]
        lappend high [um [[$iterm getBBox] xMax]]
    }
    if {![llength $low]} {
        fail "[label $partition] has no mask pins"
        continue
    }
    set outline [$partition getBBox]
    set x0 [tcl::mathfunc::min {*}$low]
    set x1 [tcl::mathfunc::max {*}$high]
    if {$lane < 3} {
        dict set strips mask_lane_$lane [list bottom {} [list $x0 [expr {[um [$outline yMax]] + $halo}] $x1 {}]]
    } else {
        dict set strips mask_lane_$lane [list top {} [list $x0 {} $x1 [expr {[um [$outline yMin]] - $halo}]]]
    }
}
foreach name [dict keys $fence_units] {
    if {![dict exists $strips $name]} {
        fail "fence $name has no strip in this check"
    }
}
foreach region [$block getRegions] {
    if {![dict exists $fence_units [$region getName]]} {
        fail "region [$region getName] is not a fence of flow/top_fences.tcl"
    }
}

set fence_boxes {}
dict for {name strip} $strips {
    lassign $strip edge link_range sides
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        fail "the database has no region $name"
        continue
    }
    if {[$region getRegionType] ne "INCLUSIVE"} {
        fail "region $name is [$region getRegionType], not INCLUSIVE"
    }
    set boundaries [$region getBoundaries]
    if {[llength $boundaries] != 1} {
        fail "region $name has [llength $boundaries] boxes, not one"
        continue
    }
    set box [lindex $boundaries 0]
    set drawn [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

    # Members and their links
    set members [fence_cells $name]
    if {[llength $link_range]} {
        lassign $link_range first_link last_link
        set links {}
        foreach inst $members {
            regexp {^g_link\[(\d+)\]} [string map {\\ {} / .} [$inst getName]] -> link
            lappend links $link
        }
        set links [lsort -integer -unique $links]
        set expected_links {}
        for {set link $first_link} {$link <= $last_link} {incr link} {
            lappend expected_links $link
        }
        if {$links ne $expected_links} {
            fail "region $name holds the FIFOs of links {$links}, not links $first_link to $last_link"
        }
    }

    # A mask lane's cone is read on the netlist of the moment, and repair buffers change it, so
    # a lane may hold any cell of the AXI4-Lite registers that joined it earlier.
    array unset member
    foreach inst $members {
        set member($inst) 1
    }
    foreach inst [$region getRegionInsts] {
        if {[string match mask_lane_* $name] && [string match u_axi_regs/* [$inst getName]]} continue
        if {![info exists member($inst)]} {
            fail "region $name holds [label $inst], which its patterns do not match"
        }
    }

    # Before placement a fence at ports counts the buffers that placement inserts there.
    set masters [lmap inst $members { $inst getMaster }]
    if {$stage eq "floorplan"} {
        lappend masters {*}[planned_port_masters $name]
    }
    set cell_area 0.0
    foreach master $masters {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign $drawn x0 y0 x1 y1
    puts [format "%-12s %5d cells, %.0f um2 in %.2f x %.2f um at (%.2f %.2f)" \
        $name [llength $members] $cell_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
    if {![llength $masters]} {
        fail "no cell matches the patterns of region $name"
        continue
    }

    # Fixed sides and depth, each within a site or a row of the grid
    lassign $sides side_x0 side_y0 side_x1 side_y1
    foreach side {x0 y0 x1 y1} step [list $site_width $row_height $site_width $row_height] {
        set want [set side_$side]
        if {$want ne "" && abs([set $side] - $want) > $step + 0.005} {
            fail [format "region %s has %s = %.3f um, not %.3f um" $name $side [set $side] $want]
        }
    }
    set room [expr {($x1 - $x0) * ($y1 - $y0)}]
    if {$cell_area > $density * $room * 1.001} {
        fail [format "region %s holds %.0f um2 of members in %.0f um2, above density %s" $name $cell_area $room $density]
    }
    if {$stage eq "floorplan" && $edge ne "fixed"} {
        set upright [expr {$edge in {right left}}]
        set span [expr {$upright ? $y1 - $y0 : $x1 - $x0}]
        set depth [expr {$upright ? $x1 - $x0 : $y1 - $y0}]
        set step [expr {$upright ? $site_width : $row_height}]
        set need [expr {$cell_area / $density / $span}]
        if {$depth < $need * 0.99 || $depth > $need * 1.01 + 2 * $step} {
            fail [format "region %s is %.2f um deep, but its %d cells of %.0f um2 need %.2f um at density %s" \
                $name $depth [llength $members] $cell_area $need $density]
        }
    }

    foreach macro $macros {
        set outline [$macro getBBox]
        if {[um [$outline xMin]] < $x1 && [um [$outline xMax]] > $x0 && [um [$outline yMin]] < $y1 && [um [$outline yMax]] > $y0} {
            fail "region $name reaches over [label $macro]"
        }
    }
    foreach {other other_box} $fence_boxes {
        lassign $other_box other_x0 other_y0 other_x1 other_y1
        if {$other_x0 < $x1 && $x0 < $other_x1 && $other_y0 < $y1 && $y0 < $other_y1} {
            fail "regions $other and $name overlap"
        }
    }
    lappend fence_boxes $name $drawn
}

# HUB DENSITY
# The placed hub, the short arm right of partition 3 with its link strip, holds its cells within
# the region density.
if {$stage eq "place"} {
    set hub [list [[$fourth getBBox] xMax] $seam $notch_x [$die yMax]]
    lassign $hub hub_x0 hub_y0 hub_x1 hub_y1
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set overlap_x [expr {min([$box xMax], $hub_x1) - max([$box xMin], $hub_x0)}]
        set overlap_y [expr {min([$box yMax], $hub_y1) - max([$box yMin], $hub_y0)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set row_area [expr {$row_area + [um $overlap_x] * [um $overlap_y]}]
        }
    }
    set hub_cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x >= $hub_x0 && $x < $hub_x1 && $y >= $hub_y0 && $y < $hub_y1} {
            set hub_cells [expr {$hub_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set hub_density [expr {$row_area > 0 ? $hub_cells / $row_area : 1.0}]
    puts [format "hub %.0f um2 of cells on %.0f um2 of rows, density %.3f" $hub_cells $row_area $hub_density]
    if {$hub_density > [setting TOP_PLACE_REGION_DENSITY]} {
        fail [format "the hub's density is %.3f, above %s" $hub_density [setting TOP_PLACE_REGION_DENSITY]]
    }
}

# TOPMETAL2
# TopMetal2 belongs to the chip, so no shape of the top may lie on it. The floorplan has pins as
# its only shapes, which are held to Metal5 above, and the power grid is judged on the placed top.
if {$stage eq "place"} {
    set grid_shapes 0
    set chip_layer 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                    set layer [$via getTopLayer]
                } else {
                    set layer [$wire getTechLayer]
                }
                incr grid_shapes
                if {[$layer getName] eq "TopMetal2"} {
                    incr chip_layer
                }
            }
        }
    }
    puts "power grid $grid_shapes special shapes, $chip_layer on TopMetal2"
    if {!$grid_shapes} {
        fail "the placed top has no power grid to judge"
    }
    if {$chip_layer} {
        fail "$chip_layer special wires lie on TopMetal2"
    }
}

# VERDICT
verdict
