# The tree builder and the resizer place cells by the bounding box of the L, so some land in the
# notch, farther from any row than the legalizer searches. Each such cell is moved across the
# nearer notch edge into the core before legalization.
proc pull_out_of_notch {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set space [dbu $::env(TOP_FLOORPLAN_CORE_SPACE)]
    set notch_x [expr {[$die xMax] / 2 - $space}]
    set seam [expr {[$die yMax] / 2 - $space}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        if {$x + [$master getWidth] <= $notch_x || $y + [$master getHeight] <= $seam} continue
        if {$x - $notch_x < $y - $seam} {
            $inst setLocation [expr {$notch_x - [$master getWidth]}] $y
        } else {
            $inst setLocation $x [expr {$seam - [$master getHeight]}]
        }
        incr moved
    }
    puts "$moved cells moved out of the notch"
}
