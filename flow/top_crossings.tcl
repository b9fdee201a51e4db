# SETTINGS
source [file join [file dirname [info script]] check_common.tcl]
read_settings

set limit [setting TOP_FLOORPLAN_CROSSING_LIMIT]
if {![string is double -strict $limit] || $limit <= 0} {
    error "TOP_FLOORPLAN_CROSSING_LIMIT is $limit, not a positive fraction"
}

# Failures are listed under the tables, so they are not said as they are found.
set echo_failures 0

# DATABASE
read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
proc um {value} {
    global units
    expr {double($value) / $units}
}
proc label {name} {
    string map {\\ {}} $name
}

# ROUTING LAYERS
# Only the horizontal signal layers carry a net across a vertical line.
lassign [split [setting TOP_ROUTE_SIGNAL_LAYERS] -] lowest highest
foreach name [list $lowest $highest] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "TOP_ROUTE_SIGNAL_LAYERS names $name, not a routing layer"
    }
}
set adjustments [setting TOP_ROUTE_LAYER_ADJUSTMENT]
if {[llength $adjustments] % 2} {
    error "TOP_ROUTE_LAYER_ADJUSTMENT is not a list of layer and value pairs"
}
foreach {name value} $adjustments {
    if {[$tech findLayer $name] eq "NULL" || ![string is double -strict $value] || $value < 0 || $value > 1} {
        error "TOP_ROUTE_LAYER_ADJUSTMENT has $name $value"
    }
}
set first_level [[$tech findLayer $lowest] getRoutingLevel]
set last_level [[$tech findLayer $highest] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    if {[$layer getRoutingLevel] < $first_level || [$layer getRoutingLevel] > $last_level} continue
    set name [$layer getName]
    set adjustment [expr {[dict exists $adjustments $name] ? [dict get $adjustments $name] : 0.0}]
    set grids [lmap grid [$block getTrackGrids] {
        if {[[$grid getTechLayer] getName] ne $name} continue
        set grid
    }]
    if {![llength $grids]} {
        error "$name has no track grid"
    }
    dict set layers $name [dict create layer $layer adjustment $adjustment grid [lindex $grids 0] \
        half_width [expr {[$layer getWidth] / 2}]]
}
if {![dict size $layers]} {
    error "no horizontal layer in TOP_ROUTE_SIGNAL_LAYERS"
}

# L OUTLINE
# The notch corner is the one point of the outline that lies on no side of the die box.
set die [$block getDieArea]
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [$point getX] [$point getY]]
}
set inner [lsort -unique [lmap point $outline {
    lassign $point x y
    if {$x in [list [$die xMin] [$die xMax]] || $y in [list [$die yMin] [$die yMax]]} continue
    set point
}]]
if {[llength $inner] != 1} {
    error "the die outline has [llength $inner] inner corners, not one notch"
}
lassign [lindex $inner 0] notch_x seam
set edges {}
foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    if {[lindex $start 1] == [lindex $end 1] && [lindex $start 0] != [lindex $end 0]} {
        lappend edges [list [expr {min([lindex $start 0], [lindex $end 0])}] \
            [expr {max([lindex $start 0], [lindex $end 0])}] [lindex $start 1]]
    }
}

# MACROS
set partition_master $::env(TOP_PARTITION)
set partitions {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[[$inst getMaster] getName] eq $partition_master} {
        if {![regexp {(\d+)\D*$} [label [$inst getName]] -> index]} {
            error "partition [label [$inst getName]] has no index in its name"
        }
        dict set partitions $inst $index
    }
}
if {![dict size $partitions]} {
    error "no instance of $partition_master"
}
set long_arm [lmap inst [dict keys $partitions] {
    if {[[$inst getBBox] yMax] > $seam} continue
    set inst
}]
if {![llength $long_arm]} {
    error "no partition lies below the notch"
}

# CUT LINES
set lines [dict create $notch_x [list notch]]
foreach inst [dict keys $partitions] {
    set index [dict get $partitions $inst]
    foreach x [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] side {left right} {
        dict lappend lines $x "partition $index $side"
    }
}

# The spine at a line runs from the top of the long arm's partitions to the lowest outline edge,
# partition or macro above them that the line meets.
proc spine {x} {
    global long_arm edges macros
    set bottom ""
    foreach inst $long_arm {
        set box [$inst getBBox]
        if {[$box xMin] <= $x && $x <= [$box xMax] && ($bottom eq "" || [$box yMax] > $bottom)} {
            set bottom [$box yMax]
        }
    }
    if {$bottom eq ""} {
        set bottom [tcl::mathfunc::max {*}[lmap inst $long_arm {[$inst getBBox] yMax}]]
    }
    set top ""
    foreach edge $edges {
        lassign $edge from to y
        if {$from <= $x && $x <= $to && $y > $bottom && ($top eq "" || $y < $top)} {
            set top $y
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] >= $bottom && ($top eq "" || [$box yMin] < $top)} {
            set top [$box yMin]
        }
    }
    return [list $bottom $top]
}

# BLOCKING SHAPES
# Boxes on the horizontal signal layers: special wires and the vias of the power grid, routing
# obstructions, and the obstructions and pins of the macros.
set shapes {}
foreach name [dict keys $layers] {
    dict set shapes $name {}
}
set via_boxes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                set name [[$wire getTechLayer] getName]
                if {[dict exists $layers $name]} {
                    dict lappend shapes $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            if {![dict exists $via_boxes $via]} {
                dict set via_boxes $via {}
                foreach box [$via getBoxes] {
                    set name [[$box getTechLayer] getName]
                    if {[dict exists $layers $name]} {
                        dict lappend via_boxes $via [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            lassign [$wire getViaXY] via_x via_y
            foreach box [dict get $via_boxes $via] {
                lassign $box name x0 y0 x1 y1
                dict lappend shapes $name [list [expr {$via_x + $x0}] [expr {$via_y + $y0}] \
                    [expr {$via_x + $x1}] [expr {$via_y + $y1}]]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {[dict exists $layers $name]} {
        dict lappend shapes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst $macros {
    set transform [$inst getTransform]
    foreach box [[$inst getMaster] getObstructions] {
        set name [[$box getTechLayer] getName]
        if {![dict exists $layers $name]} continue
        set corners {}
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            set point [odb::Point x $x $y]
            $transform apply $point
            lappend corners [$point x] [$point y]
        }
        lassign $corners x0 y0 x1 y1
        dict lappend shapes $name [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
    foreach iterm [$inst getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[dict exists $layers [$layer getName]]} {
                dict lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# INSTANCE GROUPS
set inst_link {}
foreach inst [$block getInsts] {
    if {[regexp {^g_link\[(\d+)\]\.} [label [$inst getName]] -> link]} {
        dict set inst_link $inst $link
    }
}

# Each signal pin is marked as a clock load, a scan pin, a driver or a plain pin, once per
# master pin.
set pin_kinds {}
set buffer_masters {}
proc pin_kind {mterm} {
    global pin_kinds
    if {[dict exists $pin_kinds $mterm]} {
        return [dict get $pin_kinds $mterm]
    }
    set name [$mterm getName]
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
        set kind clock
    } elseif {$name in {SCD SCE} || [string match scan_* $name]} {
        set kind scan
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
        set kind driver
    } else {
        set kind pin
    }
    dict set pin_kinds $mterm $kind
    return $kind
}
proc buffer_input {inst} {
    global buffer_masters
    set master [$inst getMaster]
    if {![dict exists $buffer_masters $master]} {
        set inputs {}
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "OUTPUT"} {
                incr outputs
            } else {
                lappend inputs [$mterm getName]
            }
        }
        dict set buffer_masters $master [expr {![$master isBlock] && $outputs == 1 && [llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
    }
    set input [dict get $buffer_masters $master]
    if {$input eq ""} {
        return NULL
    }
    return [[$inst findITerm $input] getNet]
}

# NET SPANS
# A net spans from its leftmost to its rightmost pin centre, with a block terminal taken at its
# pin shape, so it crosses a line lying strictly inside that span.
set spans {}
set clock_nets {}
set scan_nets {}
set drivers {}
set net_partitions {}
set net_links {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set low ""
    set high ""
    set reached {}
    set links {}
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets $net 1
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {$low eq "" || $x < $low} {
            set low $x
        }
        if {$high eq "" || $x > $high} {
            set high $x
        }
        set inst [$iterm getInst]
        switch [pin_kind [$iterm getMTerm]] {
            clock {dict set clock_nets $net 1}
            scan {dict set scan_nets $net 1}
            driver {dict set drivers $net $inst}
        }
        if {[dict exists $partitions $inst]} {
            lappend reached [dict get $partitions $inst]
        } elseif {[dict exists $inst_link $inst]} {
            lappend links [dict get $inst_link $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {![llength [$bterm getBPins]]} {
            error "port [$bterm getName] has no pin"
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {$low eq "" || $x < $low} {
            set low $x
        }
        if {$high eq "" || $x > $high} {
            set high $x
        }
        if {[string match scan_* [$bterm getName]]} {
            dict set scan_nets $net 1
        }
    }
    if {$low eq "" || $low == $high} continue
    lappend spans $net $low $high
    if {[llength $reached]} {
        dict set net_partitions $net [lsort -integer -unique $reached]
    }
    if {[llength $links]} {
        dict set net_links $net [lsort -integer -unique $links]
    }
}

# Clock and scan enable trees are followed back through buffers and inverters to their roots.
foreach kind {clock_nets scan_nets} {
    set pending [dict keys [set $kind]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {![dict exists $drivers $net]} continue
        set input [buffer_input [dict get $drivers $net]]
        if {$input eq "NULL" || [$input getSigType] in {POWER GROUND} || [dict exists [set $kind] $input]} continue
        dict set $kind $input 1
        lappend pending $input
    }
}

# CROSSINGS
set header [format "%-36s %9s %21s" "cut line" "x um" "spine um"]
foreach name [dict keys $layers] {
    append header [format "  %6s tracks blocked usable" $name]
}
append header [format "  %6s %6s %6s %6s" usable nets clock ratio]
set report [list $header]
set notch_nets {}
foreach x [lsort -integer [dict keys $lines]] {
    set name [join [dict get $lines $x] ", "]
    lassign [spine $x] bottom top
    if {$top eq ""} {
        error "nothing bounds the spine above [format %.2f [um $bottom]] um at x = [format %.2f [um $x]] um"
    }

    # Usable tracks
    set row [format "%-36s %9.2f %9.2f to %8.2f" $name [um $x] [um $bottom] [um $top]]
    set usable 0
    dict for {layer_name layer} $layers {
        set grid [dict get $layer grid]
        set half_width [dict get $layer half_width]
        array unset taken
        set tracks 0
        for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
            lassign [$grid getGridPatternY $pattern] origin count step
            set first [expr {max(0, ($bottom - $origin) / $step + 1)}]
            set last [expr {min($count - 1, ($top - $origin - 1) / $step)}]
            for {set index $first} {$index <= $last} {incr index} {
                set taken([expr {$origin + $index * $step}]) 0
                incr tracks
            }
            foreach shape [dict get $shapes $layer_name] {
                lassign $shape x0 y0 x1 y1
                if {$x < $x0 || $x > $x1} continue
                set from [expr {max(0, ($y0 - $half_width - $origin) / $step)}]
                set to [expr {min($count - 1, ($y1 + $half_width - $origin) / $step + 1)}]
                for {set index $from} {$index <= $to} {incr index} {
                    set y [expr {$origin + $index * $step}]
                    if {[info exists taken($y)] && $y - $half_width < $y1 && $y + $half_width > $y0} {
                        set taken($y) 1
                    }
                }
            }
        }
        set blocked 0
        foreach {y flag} [array get taken] {
            incr blocked $flag
        }
        set layer_usable [expr {int(floor(($tracks - $blocked) * (1.0 - [dict get $layer adjustment]) + 1e-9))}]
        incr usable $layer_usable
        append row [format "  %6s %6d %7d %6d" $layer_name $tracks $blocked $layer_usable]
    }

    # Nets crossing
    set crossing 0
    set clocks 0
    foreach {net low high} $spans {
        if {$low < $x && $high > $x} {
            incr crossing
            if {[dict exists $clock_nets $net]} {
                incr clocks
            }
            if {$x == $notch_x} {
                lappend notch_nets $net
            }
        }
    }
    if {!$usable} {
        lappend report [append row [format "  %6d %6d %6d %6s" $usable $crossing $clocks -]]
        fail [format "%s at x = %.2f um has no usable track for its %d nets" $name [um $x] $crossing]
        continue
    }
    set ratio [expr {double($crossing) / $usable}]
    lappend report [append row [format "  %6d %6d %6d %6.3f" $usable $crossing $clocks $ratio]]
    if {$ratio > $limit} {
        fail [format "%s at x = %.2f um: %d nets on %d usable tracks, ratio %.3f over the limit %s" \
            $name [um $x] $crossing $usable $ratio $limit]
    }
}

# NOTCH GROUPS
# Each net counts in the first group it matches, in the order of the table. The second column
# counts every net that matches the group.
set first_counts {}
set match_counts {}
foreach net $notch_nets {
    set groups {}
    if {[dict exists $net_partitions $net]} {
        set reached [dict get $net_partitions $net]
        lappend groups "[expr {[llength $reached] > 1 ? "partitions" : "partition"}] [join $reached { }]"
    }
    if {[dict exists $net_links $net]} {
        set links [dict get $net_links $net]
        lappend groups "[expr {[llength $links] > 1 ? "links" : "link"}] [join $links { }]"
    }
    if {[string match *dead_mask* [$net getName]]} {
        lappend groups dead_mask
    }
    if {[dict exists $scan_nets $net]} {
        lappend groups scan
    }
    if {[dict exists $clock_nets $net]} {
        lappend groups clock
    }
    if {![llength $groups]} {
        lappend groups other
    }
    dict incr first_counts [lindex $groups 0]
    foreach group $groups {
        dict incr match_counts $group
    }
}
lappend report "" [format "notch at x = %.2f um, %d nets by group" [um $notch_x] [llength $notch_nets]] \
    [format "%-34s %7s %8s" group counted matching]
set order [lmap group [dict keys $match_counts] {
    set rank [lsearch {partition link dead_mask scan clock other} [string trimright [lindex $group 0] s]]
    set members [lmap member [lrange $group 1 end] {format %02d $member}]
    list [format "%d %02d %s" $rank [llength $members] $members] $group
}]
foreach entry [lsort -index 0 $order] {
    set group [lindex $entry 1]
    set counted [expr {[dict exists $first_counts $group] ? [dict get $first_counts $group] : 0}]
    lappend report [format "%-34s %7d %8d" $group $counted [dict get $match_counts $group]]
}

# VERDICT
lappend report "" "limit $limit of the usable tracks"
open_report $::env(CROSSING_REPORT)
foreach line $report {
    say $line
}
foreach message $failures {
    say "FAIL $message"
}
verdict
