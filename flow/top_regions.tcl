# SETTINGS
source [file join [file dirname [info script]] check_common.tcl]
read_settings
set density_limit [setting TOP_PLACE_REGION_DENSITY]

open_report $::env(REGION_REPORT)

# DATABASE
read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
say "regions of $::env(TOP_CHECK_DB)"
proc um {value} {
    expr {double($value) / $::units}
}
proc label {inst} {
    string map {\\ {} / .} [$inst getName]
}

# L OUTLINE AND PARTITIONS
set die [$block getDieArea]
set left [$die xMin]
set bottom [$die yMin]
set right [$die xMax]
set top [$die yMax]
set notch_x [expr {($left + $right) / 2}]
set seam [expr {($bottom + $top) / 2}]

set long_arm {}
set short_arm {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {![regexp {(^|\.)u_partition$} [label $inst]]} continue
    if {[[$inst getBBox] yMin] < $seam} {
        lappend long_arm $inst
    } else {
        lappend short_arm $inst
    }
}
if {[llength $long_arm] != 3 || [llength $short_arm] != 1} {
    error "found [llength $long_arm] partitions in the long arm and [llength $short_arm] in the short arm, not 3 and 1"
}
set long_arm [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $long_arm]
set spine_bottom [tcl::mathfunc::max {*}[lmap inst $long_arm {[$inst getBBox] yMax}]]
set long_arm_bottom [tcl::mathfunc::min {*}[lmap inst $long_arm {[$inst getBBox] yMin}]]
set long_arm_right [[[lindex $long_arm end] getBBox] xMax]
set spine_top [[[lindex $short_arm 0] getBBox] yMin]
set hub_left [[[lindex $short_arm 0] getBBox] xMax]

# REGIONS
# Boxes are x0 y0 x1 y1 in database units. Fences come first, so their rows and cells are
# taken out of the region that holds them, and whatever no box takes falls to other.
set areas [dict create \
    hub [list $hub_left $seam $notch_x $top] \
    spine_left [list $left $spine_bottom $hub_left $spine_top] \
    spine_hub [list $hub_left $spine_bottom $notch_x $seam] \
    spine_notch [list $notch_x $spine_bottom $right $seam] \
    long_arm_end [list $long_arm_right $long_arm_bottom $right $spine_bottom]]

source [file join [file dirname [info script]] top_fences.tcl]
set fences {}
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {![llength $boxes]} {
        fail "region [$region getName] has no box"
    }
    dict set fences [$region getName] $boxes
}
foreach name [dict keys $fence_units] {
    if {![dict exists $fences $name]} {
        fail "the database has no region $name"
    }
}
set names [concat [dict keys $fences] [dict keys $areas] other]
say [format "die %.2f x %.2f um, notch line x = %.2f, seam y = %.2f, spine %.2f to %.2f, hub from x = %.2f" \
    [um [expr {$right - $left}]] [um [expr {$top - $bottom}]] [um $notch_x] [um $seam] [um $spine_bottom] \
    [um $spine_top] [um $hub_left]]
dict for {name box} $areas {
    say [format "%-14s box %s um" $name [lmap value $box {format %.2f [um $value]}]]
}
dict for {name boxes} $fences {
    say [format "%-14s fence %s um" $name [lmap box $boxes {lmap value $box {format %.2f [um $value]}}]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}
proc region_at {x y} {
    dict for {name boxes} $::fences {
        foreach box $boxes {
            if {[inside $x $y $box]} {
                return $name
            }
        }
    }
    dict for {name box} $::areas {
        if {[inside $x $y $box]} {
            return $name
        }
    }
    return other
}

# KEEP-OUTS
# Sites under a macro, its halo or a hard placement blockage hold no cell, so they are left out.
set keep_outs {}
foreach macro $macros {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ROW AREA
# A row is cut at every box edge, and each piece goes to the region at its middle, with the sites
# whose centres lie in it.
set row_area [dict create]
foreach name [concat $names blocked] {
    dict set row_area $name 0.0
}
foreach row [$block getRows] {
    if {[$row getDirection] ne "HORIZONTAL"} {
        error "row [$row getName] is not horizontal"
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set site_area [expr {[um $site_width] * [um [$site getHeight]]}]
    set step [$row getSpacing]
    set sites [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    set middle_y [expr {$origin_y + [$site getHeight] / 2}]
    set box [$row getBBox]
    set cuts [list [$box xMin] [$box xMax]]
    foreach area [concat [dict values $areas] {*}[dict values $fences] $keep_outs] {
        lassign $area x0 y0 x1 y1
        if {$middle_y >= $y0 && $middle_y < $y1} {
            lappend cuts $x0 $x1
        }
    }
    set cuts [lsort -integer -unique [lmap x $cuts {expr {min(max($x, [$box xMin]), [$box xMax])}}]]
    foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
        set first [expr {-((2 * ($origin_x - $from) + $site_width) / (2 * $step))}]
        set last [expr {-((2 * ($origin_x - $to) + $site_width) / (2 * $step))}]
        set count [expr {max(0, min($last, $sites) - max($first, 0))}]
        if {!$count} continue
        set middle_x [expr {($from + $to) / 2.0}]
        set name [region_at $middle_x $middle_y]
        foreach keep_out $keep_outs {
            if {[inside $middle_x $middle_y $keep_out]} {
                set name blocked
            }
        }
        dict set row_area $name [expr {[dict get $row_area $name] + $count * $site_area}]
    }
}

# CELLS
# Fill, tap and antenna cells are counted apart, and every other standard cell, ties, buffers and
# clock tree included, goes to the region at its centre.
set unit_names {sorter crossbar stub_queue aligners link_fifos axi_regs counters event glue}
set unit_patterns {
    sorter {^u_sorter\.}
    crossbar {^u_crossbar\.}
    stub_queue {^u_stub_queue\.}
    aligners {^g_link\[\d+\]\.u_aligner\.}
    link_fifos {^g_link\[\d+\]\.u_fifo\.}
    axi_regs {^u_axi_regs\.}
    counters {^u_counters\.}
    event {^u_event}
}
set physical_kinds {CORE_SPACER fill CORE_WELLTAP tap ENDCAP tap ENDCAP_PRE tap ENDCAP_POST tap CORE_ANTENNACELL antenna}
set cell_area [dict create]
set cell_count [dict create]
set unit_area [dict create]
set total_unit_area [dict create]
foreach name $names {
    dict set cell_area $name 0.0
    dict set cell_count $name 0
    foreach unit $unit_names {
        dict set unit_area $name $unit 0.0
    }
}
foreach unit $unit_names {
    dict set total_unit_area $unit 0.0
}
set physical [dict create fill {0 0.0} tap {0 0.0} antenna {0 0.0}]
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[dict exists $physical_kinds [$master getType]]} {
        set kind [dict get $physical_kinds [$master getType]]
        lassign [dict get $physical $kind] count sum
        dict set physical $kind [list [incr count] [expr {$sum + $area}]]
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [label $inst]
        continue
    }
    set box [$inst getBBox]
    set name [region_at [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set unit glue
    foreach {candidate pattern} $unit_patterns {
        if {[regexp $pattern [label $inst]]} {
            set unit $candidate
            break
        }
    }
    dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
    dict incr cell_count $name
    dict set unit_area $name $unit [expr {[dict get $unit_area $name $unit] + $area}]
    dict set total_unit_area $unit [expr {[dict get $total_unit_area $unit] + $area}]
}
if {[llength $unplaced]} {
    fail "[llength $unplaced] standard cells are unplaced, [lindex $unplaced 0] among them"
}

# DENSITY
say ""
say [format "%-14s %12s %7s %12s %8s" region row_um2 cells cell_um2 density]
set over {}
foreach name $names {
    set rows [dict get $row_area $name]
    set cells [dict get $cell_area $name]
    if {$rows > 0} {
        set density [expr {$cells / $rows}]
        set shown [format %.3f $density]
    } else {
        set density [expr {$cells > 0 ? "Inf" : 0.0}]
        set shown [expr {$cells > 0 ? "no rows" : "-"}]
    }
    say [format "%-14s %12.0f %7d %12.0f %8s" $name $rows [dict get $cell_count $name] $cells $shown]
    if {$density > $density_limit} {
        lappend over [format "region %s holds %.0f um2 of cells on %.0f um2 of rows, density %s above %s" \
            $name $cells $rows $shown $density_limit]
    }
}
say [format "%-14s %12.0f" blocked [dict get $row_area blocked]]
dict for {kind entry} $physical {
    say [format "%-14s %12s %7d %12.0f" $kind "" {*}$entry]
}
foreach message $over {
    fail $message
}

# AREA BY UNIT
say ""
say [format "%-14s %s" region [join [lmap unit $unit_names {format %10s $unit}] " "]]
foreach name [concat $names total] {
    if {$name eq "total"} {
        set values [lmap unit $unit_names {dict get $total_unit_area $unit}]
    } else {
        set values [lmap unit $unit_names {dict get $unit_area $name $unit}]
    }
    say [format "%-14s %s" $name [join [lmap value $values {format %10.0f $value}] " "]]
}
say "glue is top buffers and glue, the cells without a unit prefix"

# HUB BUDGET
# The hub is sized for the sorter, crossbar, aligners and stub queue logic, wherever placement put
# them, and for the top buffers that it put in the hub.
set budget 0.0
say ""
foreach unit {sorter crossbar aligners stub_queue} {
    set area [dict get $total_unit_area $unit]
    set budget [expr {$budget + $area}]
    say [format "hub budget %-22s %10.0f um2" $unit $area]
}
set hub_glue [dict get $unit_area hub glue]
set budget [expr {$budget + $hub_glue}]
set hub_rows [dict get $row_area hub]
say [format "hub budget %-22s %10.0f um2" "glue placed in the hub" $hub_glue]
say [format "hub budget %-22s %10.0f um2 on %.0f um2 of hub rows, ratio %.3f" total $budget $hub_rows \
    [expr {$hub_rows > 0 ? $budget / $hub_rows : 0.0}]]

# VERDICT
verdict
