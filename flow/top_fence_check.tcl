source [file join [file dirname [info script]] check_common.tcl]
open_report $::env(FENCE_REPORT)

# DATABASE
read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
say "fences of $::env(TOP_CHECK_DB)"
proc um {value} {
    expr {double($value) / $::units}
}
proc label {inst} {
    string map {\\ {} / .} [$inst getName]
}

# How far a cell reaches out of the nearest box of its region, 0 when it lies inside one.
proc reach_out {inst boxes} {
    set cell [$inst getBBox]
    set best ""
    foreach box $boxes {
        set out [expr {max(0, [$box xMin] - [$cell xMin], [$cell xMax] - [$box xMax],
            [$box yMin] - [$cell yMin], [$cell yMax] - [$box yMax])}]
        if {$best eq "" || $out < $best} {
            set best $out
        }
    }
    return $best
}

# FENCES
# A fence's members are what placement holds in it: fence_cells where the fence list has it,
# which adds the cells at a fence's ports, and otherwise the cells that its patterns match.
source [file join [file dirname [info script]] top_fences.tcl]
set names [dict keys $fence_units]
foreach region [$block getRegions] {
    if {[$region getName] ni $names} {
        lappend names [$region getName]
    }
}
if {![llength $names]} {
    fail "neither the database nor the fence list has a region"
}

set fences {}
foreach name $names {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        fail "the database has no region $name"
        continue
    }
    if {![dict exists $fence_units $name]} {
        fail "region $name has no patterns in top_fences.tcl"
        continue
    }
    set boxes [$region getBoundaries]
    if {![llength $boxes]} {
        fail "region $name has no box"
        continue
    }
    if {[llength [info procs fence_cells]]} {
        set members [fence_cells $name]
    } else {
        set members [fence_members [dict get $fence_units $name]]
    }
    if {![llength $members]} {
        fail "the patterns of region $name match no instance"
        continue
    }
    dict set fences $name [list $boxes [lsort -command {apply {{a b} {string compare [label $a] [label $b]}}} $members]]
}

# MOVED MEMBERS
# With TOP_FENCE_DISPLACE set, one member of each fence that lies inside its box is moved in
# memory so that it reaches that many um out of the box's left side, or its right side where the
# left one lies on the die edge. The check must then find it outside.
if {[info exists ::env(TOP_FENCE_DISPLACE)] && $::env(TOP_FENCE_DISPLACE) ne ""} {
    set displace [expr {round($::env(TOP_FENCE_DISPLACE) * $units)}]
    set die [$block getDieArea]
    dict for {name fence} $fences {
        lassign $fence boxes members
        set box [lindex $boxes 0]
        set moved ""
        foreach inst $members {
            if {[$inst isPlaced] && [reach_out $inst [list $box]] == 0} {
                set moved $inst
                break
            }
        }
        if {$moved eq ""} {
            error "region $name has no member inside its box to move"
        }
        lassign [$moved getLocation] x y
        set width [expr {[[$moved getBBox] xMax] - [[$moved getBBox] xMin]}]
        if {[$box xMin] - $displace >= [$die xMin]} {
            $moved setLocation [expr {$x - ([[$moved getBBox] xMin] - [$box xMin]) - $displace}] $y
        } else {
            $moved setLocation [expr {$x + ([$box xMax] - [[$moved getBBox] xMax]) + $displace}] $y
        }
        say [format "moved %s %.2f um out of %s" [label $moved] [um [reach_out $moved [list $box]]] $name]
    }
}

# MEMBERS OUTSIDE
say [format "%-14s %8s %8s %12s  %s" region members outside worst_um "worst member"]
set outside_lines {}
dict for {name fence} $fences {
    lassign $fence boxes members
    set outside {}
    set unplaced {}
    foreach inst $members {
        if {![$inst isPlaced]} {
            lappend unplaced [label $inst]
            continue
        }
        set out [reach_out $inst $boxes]
        if {$out > 0} {
            lappend outside [list [label $inst] $out]
        }
    }
    if {[llength $unplaced]} {
        fail "[llength $unplaced] members of region $name are unplaced, [lindex $unplaced 0] among them"
    }
    set outside [lsort -integer -decreasing -index 1 $outside]
    set worst [expr {[llength $outside] ? [um [lindex $outside 0 1]] : 0.0}]
    say [format "%-14s %8d %8d %12.2f  %s" $name [llength $members] [llength $outside] $worst \
        [expr {[llength $outside] ? [lindex $outside 0 0] : "-"}]]
    if {[llength $outside]} {
        fail [format "region %s has %d of %d members outside, worst %.2f um: %s" $name [llength $outside] \
            [llength $members] $worst [join [lmap entry [lrange $outside 0 9] {
                format "%s (%.2f)" [lindex $entry 0] [um [lindex $entry 1]]
            }] ", "]]
    }
    foreach entry $outside {
        lappend outside_lines [format "outside %s %s %.2f" [lindex $entry 0] $name [um [lindex $entry 1]]]
    }
}

# Every member outside goes to the report alone, by distance.
foreach line $outside_lines {
    puts $report_file $line
}

# VERDICT
verdict
