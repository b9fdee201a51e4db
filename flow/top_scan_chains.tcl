set block [ord::get_db_block]
set band_height [dbu $::env(TOP_PLACE_SCAN_BAND)]
set enable_net [[$block findBTerm scan_en] getNet]

# CLOCK DOMAINS
# A flop belongs to the clock port that reaches its clock pin, straight or through clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
            return ""
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return ""
}

set domains [lsort -unique $::env(TOP_PLACE_SCAN_CLOCKS)]
foreach clock $domains {
    set flops($clock) {}
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $domains} {
        error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    lappend flops($clock) $inst
}

# ORDER BY LOCATION
# Each domain's flops are taken in horizontal bands from the top of the die, left to right in one
# band and back in the next. Neighbours in that order alternate between the chains of the domain,
# so those chains follow one path and differ in length by one flop at most.
set core [$block getCoreArea]
set bands [expr {int(ceil(double([$core dy]) / $band_height))}]
set chain_clocks $::env(TOP_PLACE_SCAN_CLOCKS)
for {set k 0} {$k < [llength $chain_clocks]} {incr k} {
    set chains($k) {}
}
proc by_location {insts} {
    global bands band_height core
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, ([$core yMax] - $y) / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $y $inst]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
        lindex $entry 3
    }]
}

foreach clock $domains {
    set ordered [by_location $flops($clock)]
    set members [lsearch -all -exact $chain_clocks $clock]
    set index 0
    foreach inst $ordered {
        lappend chains([lindex $members [expr {$index % [llength $members]}]]) $inst
        incr index
    }
}

# A chain that ends on the first stage of a synchronizer would carry the crossing to the scan
# output, so such a flop trades places with the nearest earlier flop that is not one.
for {set k 0} {$k < [llength $chain_clocks]} {incr k} {
    set chain $chains($k)
    if {![llength $chain]} {
        error "chain $k on [lindex $chain_clocks $k] has no flops"
    }
    set last [expr {[llength $chain] - 1}]
    for {set other $last} {$other >= 0} {incr other -1} {
        if {![string match $::env(TOP_PLACE_SCAN_SYNC_FIRST) [[lindex $chain $other] getName]]} break
    }
    if {$other < 0} {
        error "chain $k holds only synchronizer stages"
    }
    if {$other != $last} {
        set end [lindex $chain $last]
        lset chain $last [lindex $chain $other]
        lset chain $other $end
        set chains($k) $chain
    }
}

# SCAN OUTPUTS
# The RTL ties the top's own scan outputs low. Each port gets a net of its own, and the tie
# cells and buffers that drove it go, so that nothing functional is left on the port.
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [$iterm isOutputSignal] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_unloaded [$iterm getInst]
            }
        }
    }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set enable_loads {}
for {set k 0} {$k < [llength $chain_clocks]} {incr k} {
    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach inst $chains($k) {
        [$inst findITerm SCD] connect $previous
        lappend enable_loads [$inst findITerm SCE]
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    set port [$block findBTerm "scan_out\[$k\]"]
    set old_net [$port getNet]
    set drivers [lmap iterm [$old_net getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ni {sg13g2_tielo sg13g2_buf_1 sg13g2_buf_2}} {
        error "scan_out\[$k\] is not driven by a tie cell or its buffer"
    }
    set port_net [odb::dbNet_create $block "scan_out_$k"]
    $port disconnect
    $port connect $port_net
    remove_unloaded [lindex $drivers 0]

    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[[lindex $chains($k) end] getLocation]
    $buffer setPlacementStatus PLACED
}

# CLOCK GATE TEST ENABLE
# Synthesis ties the gates' test enable low. It joins scan_en, so that every gated register
# shifts with its chain, and the tie cells go.
set ties {}
set gates [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]}
}]
foreach inst [by_location $gates] {
    set test_enable [$inst findITerm SCE]
    set tie_net [$test_enable getNet]
    $test_enable disconnect
    lappend enable_loads $test_enable
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            }
        }
    }
}
# The ties go in the order of their database ids. Sorted as handles, they went in the order of
# their memory addresses, and the freed ids that the scan enable buffers took next came in
# another order in another build (runs/repeat_1.rst).
foreach tie [lsort -unique -command {apply {{a b} {expr {[$a getId] - [$b getId]}}}} $ties] {
    remove_unloaded $tie
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. The resizer took over ten minutes on that one
# net without finishing, so the tree is built here: the loads in chain order, which follows
# location, eight to a buffer, and those buffers eight to the next level, up to the port.
set tree_master [[ord::get_db] findMaster $::env(TOP_PLACE_SCAN_ENABLE_BUFFER)]
set level 0
set enable_buffers 0
while {[llength $enable_loads] > 8} {
    set next {}
    for {set first 0} {$first < [llength $enable_loads]} {incr first 8} {
        set group [lrange $enable_loads $first [expr {$first + 7}]]
        set name scan_enable_${level}_[llength $next]
        set buffer [odb::dbInst_create $block $tree_master $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach iterm $group {
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x / [llength $group]}]
            set y [expr {$y + $load_y / [llength $group]}]
        }
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
        incr enable_buffers
    }
    set enable_loads $next
    incr level
}
foreach iterm $enable_loads {
    $iterm connect $enable_net
}

# REPORT
set handle [open $::env(OUT)/reports/scan_chains.rpt w]
for {set k 0} {$k < [llength $chain_clocks]} {incr k} {
    set chain $chains($k)
    set length 0
    set pin [[lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0] getBBox]
    set previous [list [$pin xMin] [$pin yMin]]
    foreach inst $chain {
        set location [$inst getLocation]
        incr length [expr {abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
        set previous $location
    }
    puts $handle [format "chain %d clock %s flops %d wire_um %.0f last %s" $k [lindex $chain_clocks $k] \
        [llength $chain] [microns $length] [[lindex $chain end] getName]]
}
puts $handle "lockup_latches 0"
puts $handle "scan_enable_buffers $enable_buffers levels $level"
close $handle
puts [exec cat $::env(OUT)/reports/scan_chains.rpt]
