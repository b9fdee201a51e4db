# FENCED UNITS
# Instance names are matched with dots for hierarchy separators and without escapes. Mask bit
# 32 r + c belongs to byte lane c / 8, which is the lane of partition c / 8.
proc mask_lane_pattern {lane} {
    set bits {}
    for {set row 0} {$row < 32} {incr row} {
        for {set column 0} {$column < 8} {incr column} {
            lappend bits [expr {32 * $row + 8 * $lane + $column}]
        }
    }
    return "^u_axi_regs\\.dead_mask\\\[([join $bits |])\\\]\\\$"
}

set fence_units [dict create \
    edge_links {{^g_link\[[0-5]\]\.u_fifo\.}} \
    floor_links {{^g_link\[([6-9]|1[01])\]\.u_fifo\.}} \
    stub_port {}]
for {set lane 0} {$lane < 4} {incr lane} {
    dict set fence_units mask_lane_$lane [list [mask_lane_pattern $lane]]
}

# The stub port's fence holds the cells at the pins: the buffer that drives each output and the
# first buffer of stub_ready, which placement inserts. The first prefetch entry, whose registers drive the outputs, stays
# in the hub beside the prefetch control that stub_ready steers within the same cycle.
set fence_ports [dict create stub_port {stub_*}]

# The masters of the buffers that placement inserts at a fence's ports: the stub outputs' own
# buffers and the first buffer of stub_ready.
proc fence_setting {name} {
    if {[llength [info procs setting]]} {
        return [setting $name]
    }
    return $::env($name)
}

proc planned_port_masters {name} {
    set masters {}
    if {![dict exists $::fence_ports $name]} {
        return $masters
    }
    foreach pattern [dict get $::fence_ports $name] {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            set buffer [fence_setting [expr {[$bterm getIoType] eq "OUTPUT" ?
                "TOP_PLACE_STUB_OUTPUT_BUFFER" : "TOP_PLACE_STUB_READY_BUFFER"}]]
            lappend masters [[ord::get_db] findMaster $buffer]
        }
    }
    return $masters
}

# Buffers and delay cells that repair puts on a unit's nets take the unit's name but belong to the
# wire, so they are no members.
proc fence_members {patterns {ports {}}} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] ||
            [string match sg13g2_dlygate* [$master getName]]} continue
        set name [string map {\\ {} / .} [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                lappend members $inst
                break
            }
        }
    }
    foreach pattern $ports {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || $inst in $members} continue
                if {[string match *_buf_* [[$inst getMaster] getName]]} {
                    lappend members $inst
                }
            }
        }
    }
    return $members
}

# CONES
# A mask lane's row mux and its clock gates go with its registers, so that only the mux's eight
# outputs, the row selects and the write data leave the lane. A clock gate joins when its clock
# drives only members, a logic cell when at least half of its inputs come from members and the
# rest from shared selects of more than eight loads, and a cell that drives one or two members
# only, such as a gate's enable or tie, joins too. Repair's buffers and delay cells belong to the
# wire, as in fence_members.
proc unit_cone {members unit} {
    set block [ord::get_db_block]
    foreach inst $members {
        set member($inst) 1
    }
    set candidates {}
    foreach inst [$block getInsts] {
        if {![info exists member($inst)] && [string match $unit/* [$inst getName]] &&
            ![string match sg13g2_buf_* [[$inst getMaster] getName]] &&
            ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            lappend candidates $inst
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        set remaining {}
        foreach inst $candidates {
            set clocked 0
            set inputs 0
            set from_members 0
            set private_inputs 0
            set output_net NULL
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    set clocked 1
                    continue
                }
                if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
                if {[$iterm isOutputSignal]} {
                    set output_net [$iterm getNet]
                    continue
                }
                incr inputs
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver ne "NULL" && [info exists member([$driver getInst])]} {
                    incr from_members
                } elseif {[llength [[$iterm getNet] getITerms]] <= 9} {
                    incr private_inputs
                }
            }
            set joins 0
            if {$clocked && $output_net ne "NULL" && [string match *gcp* [[$inst getMaster] getName]]} {
                set joins 1
                foreach iterm [$output_net getITerms] {
                    if {![$iterm isOutputSignal] && ![info exists member([$iterm getInst])]} {
                        set joins 0
                    }
                }
            } elseif {!$clocked && $from_members && 2 * $from_members >= $inputs && !$private_inputs} {
                set joins 1
            } elseif {!$clocked && $output_net ne "NULL"} {
                set loads 0
                set joins 1
                foreach iterm [$output_net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    incr loads
                    if {![info exists member([$iterm getInst])]} {
                        set joins 0
                    }
                }
                if {$loads > 2 || [llength [$output_net getBTerms]]} {
                    set joins 0
                }
            }
            if {$joins} {
                set member($inst) 1
                lappend members $inst
                set grown 1
            } else {
                lappend remaining $inst
            }
        }
        set candidates $remaining
    }
    return $members
}

proc fence_cells {name} {
    set ports {}
    if {[dict exists $::fence_ports $name]} {
        set ports [dict get $::fence_ports $name]
    }
    set members [fence_members [dict get $::fence_units $name] $ports]
    if {[string match mask_lane_* $name]} {
        set members [unit_cone $members u_axi_regs]
    }
    return $members
}

# FENCE MEMBERSHIP
# The global placer cannot take members on the L die, so cells join their region only after it
# has run. Every later legalization then holds them inside, and cells that a stage adds under a
# fenced unit's name join too.
proc join_fences {} {
    set joined 0
    foreach region [[ord::get_db_block] getRegions] {
        if {![dict exists $::fence_units [$region getName]]} continue
        foreach inst [fence_cells [$region getName]] {
            if {[$inst getRegion] eq "NULL"} {
                $region addInst $inst
                incr joined
            }
        }
    }
    puts "$joined cells joined their fences"
}

# LEGALIZATION IN FENCES
# The legalizer does not hold a region's members inside it: a member that finds no free site
# near its point is set down at the nearest free one, which can lie outside its strip. After
# each legalization every member outside its region is moved back in, to the nearest point of
# the region in the first round and to the nearest bin of the region with room in the later
# ones, and the legalizer runs again, for up to six rounds. The members still
# outside are reported, and the fence check fails on them.
proc fence_outside {} {
    set outside {}
    foreach region [[ord::get_db_block] getRegions] {
        set boxes [$region getBoundaries]
        foreach inst [$region getRegionInsts] {
            set cell [$inst getBBox]
            set best ""
            set best_box ""
            foreach box $boxes {
                set out [expr {max(0, [$box xMin] - [$cell xMin], [$cell xMax] - [$box xMax],
                    [$box yMin] - [$cell yMin], [$cell yMax] - [$box yMax])}]
                if {$best eq "" || $out < $best} {
                    set best $out
                    set best_box $box
                }
            }
            if {$best > 0} {
                lappend outside $inst $best_box
            }
        }
    }
    return $outside
}

# The bins of a box: squares of about 20 um, each with the cell area that it holds and the row
# area that it has.
proc fence_bins {box} {
    set block [ord::get_db_block]
    set step [expr {20 * [$block getDbUnitsPerMicron]}]
    set columns [expr {max(1, ([$box xMax] - [$box xMin]) / $step)}]
    set rows [expr {max(1, ([$box yMax] - [$box yMin]) / $step)}]
    set width [expr {([$box xMax] - [$box xMin]) / $columns}]
    set height [expr {([$box yMax] - [$box yMin]) / $rows}]
    set used [lrepeat [expr {$columns * $rows}] 0.0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$cx < [$box xMin] || $cx >= [$box xMax] || $cy < [$box yMin] || $cy >= [$box yMax]} continue
        set index [expr {min($rows - 1, ($cy - [$box yMin]) / $height) * $columns +
            min($columns - 1, ($cx - [$box xMin]) / $width)}]
        lset used $index [expr {[lindex $used $index] + double([$cell getDX]) * [$cell getDY]}]
    }
    # The room of a bin is the area of the rows in it: a fence box can reach over a margin
    # without rows.
    set room [lrepeat [expr {$columns * $rows}] 0.0]
    foreach row [$block getRows] {
        set area [$row getBBox]
        for {set index 0} {$index < $columns * $rows} {incr index} {
            set bx0 [expr {[$box xMin] + ($index % $columns) * $width}]
            set by0 [expr {[$box yMin] + ($index / $columns) * $height}]
            set dx [expr {min($bx0 + $width, [$area xMax]) - max($bx0, [$area xMin])}]
            set dy [expr {min($by0 + $height, [$area yMax]) - max($by0, [$area yMin])}]
            if {$dx > 0 && $dy > 0} {
                lset room $index [expr {[lindex $room $index] + double($dx) * $dy}]
            }
        }
    }
    return [list $columns $rows $width $height $used $room]
}

proc legalize_in_fences {args} {
    detailed_placement {*}$args
    set rounds 6
    set margin [expr {2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set outside [fence_outside]
        if {![llength $outside]} break
        array unset bins
        foreach {inst box} $outside {
            set master [$inst getMaster]
            lassign [$inst getLocation] x y
            # Two sites in from the box's sides, since its sides need not lie on the rows' sites.
            set x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - [$master getWidth] - $margin)}]
            set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
            if {$round > 1} {
                # The nearest bin whose cells fill less than 70% of its rows in the second
                # round, and less each round after, away from the box's sides from the third.
                set fill [lindex {0 0.7 0.5 0.35 0.25 0.2} [expr {$round - 1}]]
                if {![info exists bins($box)]} {
                    set bins($box) [fence_bins $box]
                }
                lassign $bins($box) columns rows width height used room
                set best ""
                for {set index 0} {$index < $columns * $rows} {incr index} {
                    if {[lindex $used $index] > $fill * [lindex $room $index]} continue
                    if {$round > 2 && $columns > 2 && ($index % $columns == 0 || $index % $columns == $columns - 1)} continue
                    if {$round > 2 && $rows > 2 && ($index / $columns == 0 || $index / $columns == $rows - 1)} continue
                    set bx [expr {[$box xMin] + ($index % $columns) * $width + $width / 2}]
                    set by [expr {[$box yMin] + ($index / $columns) * $height + $height / 2}]
                    set distance [expr {abs($bx - $x) + abs($by - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $index $bx $by]
                    }
                }
                if {$best ne ""} {
                    lassign $best distance index bx by
                    set x [expr {min(max($bx - [$master getWidth] / 2, [$box xMin] + $margin),
                        [$box xMax] - [$master getWidth] - $margin)}]
                    set y [expr {min(max($by - [$master getHeight] / 2, [$box yMin]), [$box yMax] - [$master getHeight])}]
                    lset used $index [expr {[lindex $used $index] + double([$master getWidth]) * [$master getHeight]}]
                    set bins($box) [list $columns $rows $width $height $used $room]
                }
            }
            $inst setLocation $x $y
        }
        puts "legalization round $round: [expr {[llength $outside] / 2}] fenced cells moved back into their fences"
        detailed_placement {*}$args
    }
    set outside [fence_outside]
    puts "[expr {[llength $outside] / 2}] fenced cells outside their fences after legalization"
}
