# Only Metal5 crosses a macro, and it runs across the column, so a net from inside a channel to
# another channel or to the rows above the column must leave through the channel's left end. A
# cell in a channel with such a net, which repair or the tree builder may have put there, is
# moved to the channel's mouth, beside the column.
proc clear_channel_crossings {} {
    set block [ord::get_db_block]
    set halo [dbu $::env(FLOORPLAN_HALO)]
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [macro_instances]]
    set left [expr {[[[lindex $column 0] getBBox] xMin] - $halo}]
    set channels {}
    # Each channel reaches a halo into its macros, so that their pins count as inside it
    foreach {lower upper} $column {
        lappend channels [list [expr {[[$lower getBBox] yMax] - $halo}] [expr {[[$upper getBBox] yMin] + $halo}]]
    }

    # The channel of a point in the column, or -1 where it lies outside every channel
    set channel_of {{channels left x y} {
        if {$x < $left} { return "" }
        set index 0
        foreach span $channels {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { return $index }
            incr index
        }
        return -1
    }}

    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        set box [$inst getBBox]
        set home [apply $channel_of $channels $left [$box xMin] [$box yMin]]
        if {$home eq "" || $home < 0} continue
        set crossing 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            # A macro's origin lies on its far edge, outside the channel, so every load is
            # judged by where its pin lies.
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set other_box [$other getBBox]
                set where [apply $channel_of $channels $left [$other_box xCenter] [$other_box yCenter]]
                if {$where ne "" && $where != $home} {
                    set crossing 1
                    break
                }
            }
            if {$crossing} break
        }
        if {$crossing} {
            $inst setLocation [expr {$left - [[$inst getMaster] getWidth] - [dbu 5.0]}] [$box yMin]
            incr moved
        }
    }
    puts "$moved cells moved out of the channels"
    return $moved
}
