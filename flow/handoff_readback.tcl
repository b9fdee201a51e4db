# Reads a hand-off abstract back in OpenROAD, with the technology LEF, and fails unless its cell
# is there, no pin or obstruction lies on a layer that belongs to the chip, and it carries the
# outline's OVERLAP rectangles that the hand-off writes for a cell that is not a rectangle.
#   READBACK_TECH_LEF, READBACK_LEF, READBACK_CELL, READBACK_CHIP_LAYERS, READBACK_OVERLAPS
read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)
set cell $::env(READBACK_CELL)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    puts "handoff_readback: FAIL, $::env(READBACK_LEF) has no cell $cell"
    exit 1
}
set failures {}
set layers [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    dict incr layers [expr {$layer eq "NULL" ? "(no layer)" : [$layer getName]}]
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $::env(READBACK_CHIP_LAYERS)} {
                lappend failures "pin [$mterm getName] lies on [$layer getName]"
            }
        }
    }
}
foreach layer $::env(READBACK_CHIP_LAYERS) {
    if {[dict exists $layers $layer]} {
        lappend failures "[dict get $layers $layer] obstructions lie on $layer"
    }
}
set overlaps [expr {[dict exists $layers OVERLAP] ? [dict get $layers OVERLAP] : 0}]
if {$overlaps != $::env(READBACK_OVERLAPS)} {
    lappend failures "$overlaps OVERLAP rectangles, where the outline needs $::env(READBACK_OVERLAPS)"
}
set size "[expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
if {[llength $failures]} {
    puts "handoff_readback: FAIL, $cell ($size): [join $failures {; }]"
    exit 1
}
puts "handoff_readback: PASS, $cell ($size), [llength [$master getMTerms]] pins, obstructions by layer: $layers"
