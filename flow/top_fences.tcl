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
    stub_port {{^u_stub_queue\.(stub_data\[[0-9]+\]|head_valid)\$}}]
for {set lane 0} {$lane < 4} {incr lane} {
    dict set fence_units mask_lane_$lane [list [mask_lane_pattern $lane]]
}

# The stub port's fence holds the first prefetch entry, which drives the port. It also takes
# the drivers of the outputs, such as the valid gate and the port buffers, and the buffers on
# the input, since the rows at the pins are the fence's own.
set fence_ports [dict create stub_port {stub_*}]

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
                if {[$iterm isOutputSignal] || [string match *_buf_* [[$inst getMaster] getName]]} {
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
# only, such as a gate's enable or tie, joins too.
proc unit_cone {members unit} {
    set block [ord::get_db_block]
    foreach inst $members {
        set member($inst) 1
    }
    set candidates {}
    foreach inst [$block getInsts] {
        if {![info exists member($inst)] && [string match $unit/* [$inst getName]]} {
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
