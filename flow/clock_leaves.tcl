# LEAF SPREAD
# The register sinks of a clock net are cut into groups no wider or taller than the span, and
# each group away from the driver gets a leaf buffer of its own. Nets that drive a macro are left
# as they are.
proc spread_leaves {span master} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $master]
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        set macro_load 0
        foreach iterm [$net getITerms] {
            set load_master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$load_master isBlock]} {
                set macro_load 1
            } elseif {[$iterm isInputSignal] && [$load_master isSequential]} {
                lassign [$iterm getAvgXY] ok x y
                lappend sinks [list $x $y $iterm]
            }
        }
        if {$driver eq "" || $macro_load || ![llength $sinks]} continue
        lassign [$driver getAvgXY] ok driver_x driver_y
        set groups {}
        foreach sink [lsort -integer -index 0 $sinks] {
            lassign $sink x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] x0 y0 x1 y1 members
                set nx0 [expr {min($x0, $x)}]
                set ny0 [expr {min($y0, $y)}]
                set nx1 [expr {max($x1, $x)}]
                set ny1 [expr {max($y1, $y)}]
                if {$nx1 - $nx0 <= $span && $ny1 - $ny0 <= $span} {
                    lset groups $index [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $sink]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y $x $y [list $sink]]
            }
        }
        if {[llength $groups] == 1} {
            lassign [lindex $groups 0] x0 y0 x1 y1
            if {max(abs($x0 - $driver_x), abs($x1 - $driver_x)) + max(abs($y0 - $driver_y), abs($y1 - $driver_y)) <= $span} continue
        }
        foreach group $groups {
            lassign $group x0 y0 x1 y1 members
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $span / 2} continue
            set name "leaf_spread_$buffers"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set buffer_net [odb::dbNet_create $block "${name}_out"]
            $buffer_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffer_net
            foreach sink $members {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $buffer_net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr buffers
        }
    }
    return $buffers
}
