read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch [expr {$::env(FEED_PITCH) * $units}]

set handle [open $::env(FEED_FILE) w]

# Each net's TopMetal1 straps of the top's own grid. The partitions' straps are pins of a
# hardened block at this level, and sign-off takes feed points on the top's own wires only
# ("lies on no wire of VDD", top_signoff_1): a partition draws its current from the top's
# straps in line with its own, over the joins at its edges, and its own drop is judged in its
# own run, where its straps are fed.
foreach {net first} [list VDD [expr {$::env(FEED_FIRST_VDD) * $units}] VSS [expr {$::env(FEED_FIRST_VSS) * $units}]] {
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set points {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set y [expr {$first + ceil(double($y0 - $first) / $pitch) * $pitch}]} {$y <= $y1} {set y [expr {$y + $pitch}]} {
            lappend points [format {["TopMetal1", %.2f, %.2f]} [expr {($x0 + $x1) / 2.0 / $units}] [expr {$y / $units}]]
        }
    }
    set points [lsort -unique $points]
    puts $handle "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $handle
