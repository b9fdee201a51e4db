# SETTINGS
# The settings file is read as given, so that a copy can be judged against the same database.
set settings {}
set handle [open $::env(SETTINGS_FILE)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([A-Z_0-9]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "$::env(SETTINGS_FILE) has no $name"
    }
    return [dict get $settings $name]
}

# The floorplan database has no power grid yet, and placement adds and resizes cells in the
# fences, so a few checks depend on the stage.
set stage $::env(TOP_CHECK_STAGE)
if {$stage ni {floorplan place}} {
    error "TOP_CHECK_STAGE is $stage, not floorplan or place"
}

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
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

# FENCES
# Each fence of flow/top_fences.tcl is a region with one box, a strip along the notch edge where
# its links enter. The outline gives three sides of the strip, and the fourth, left empty in the
# list, lies as deep as the fenced cells need at the fence density.
source [file join [file dirname [info script]] top_fences.tcl]
set space [setting TOP_FLOORPLAN_CORE_SPACE]
set density [setting TOP_FLOORPLAN_FENCE_DENSITY]
set notch_inside [expr {[um $notch_x] - $space}]
set seam_inside [expr {[um $seam] - $space}]
set strips [dict create \
    edge_links [list right 0 5 [list {} [um $seam] $notch_inside [expr {[um [$die yMax]] - $space}]]] \
    floor_links [list top 6 11 [list [um $notch_x] {} [expr {[um [$die xMax]] - $space}] $seam_inside]]]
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
    lassign $strip edge first_link last_link sides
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
    set members [fence_members [dict get $fence_units $name]]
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
    foreach inst [$region getRegionInsts] {
        if {$inst ni $members} {
            fail "region $name holds [label $inst], which its patterns do not match"
        }
    }

    # The floorplan sizes a fence before repair_tie_fanout, which puts one tie cell at every
    # tied pin and names it after its load, so ties join the fence afterwards. Cells without
    # a signal input are left out of the area, and the depth is held to 1 % for the few ties
    # that the netlist brought in and the repair replaced.
    set cell_area 0.0
    set cell_count 0
    set tie_count 0
    foreach inst $members {
        set master [$inst getMaster]
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] ne "OUTPUT"} {
                incr inputs
            }
        }
        if {!$inputs} {
            incr tie_count
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cell_count
    }
    lassign $drawn x0 y0 x1 y1
    puts [format "%-12s %4d cells and %d ties of links %d to %d, %.0f um2 in %.2f x %.2f um at (%.2f %.2f)" \
        $name $cell_count $tie_count $first_link $last_link $cell_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
    if {!$cell_count} {
        fail "no cell matches the patterns of region $name"
        continue
    }

    # Fixed sides and depth
    lassign $sides side_x0 side_y0 side_x1 side_y1
    foreach side {x0 y0 x1 y1} {
        set want [set side_$side]
        if {$want ne "" && abs([set $side] - $want) > 1.0 / $units} {
            fail [format "region %s has %s = %.3f um, not %.3f um" $name $side [set $side] $want]
        }
    }
    if {$stage eq "floorplan"} {
        set span [expr {$edge eq "right" ? $y1 - $y0 : $x1 - $x0}]
        set depth [expr {$edge eq "right" ? $x1 - $x0 : $y1 - $y0}]
        set need [expr {$cell_area / $density / $span}]
        if {abs($depth - $need) > 0.01 * $need} {
            fail [format "region %s is %.2f um deep, but its %d cells of %.0f um2 need %.2f um at density %s" \
                $name $depth $cell_count $cell_area $need $density]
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
if {[llength $failures]} {
    puts "CHECK FAIL ([llength $failures])"
    exit 1
}
puts "CHECK PASS"
