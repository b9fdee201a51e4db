set block [ord::get_db_block]
set chain_count $::env(FLOORPLAN_SCAN_CHAINS)
set band_height [dbu $::env(PLACE_SCAN_BAND)]
set clock_net [$block findNet clk]
set enable_net [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every scan flop must be clocked by clk, straight or through a clock gate, since a chain stays
# within one clock domain.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne $clock_net} {
        set gate ""
        foreach iterm [$clock getITerms] {
            if {[[$iterm getMTerm] getName] eq "GCLK"} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $clock_net} {
            error "[$inst getName] is clocked by [$clock getName], not by clk"
        }
    }
    lappend flops $inst
}

# ORDER BY LOCATION
# The flops are taken in horizontal bands from the top, left to right in the first band and back
# in the next. Within the macro column flops stand only in the channels and above the column,
# so no link of a chain has to cross a macro, where only Metal5 runs.
set core [$block getCoreArea]
set bands [expr {int(ceil(double([$core dy]) / $band_height))}]
set keyed {}
foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {min($bands - 1, ([$core yMax] - $y) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $y $inst]
}
set ordered [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {lindex $entry 3}]

# Neighbours in the order alternate between the chains, so both chains follow the same path
# and their lengths differ by one at most.
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend chains {}
}
set index 0
foreach inst $ordered {
    set k [expr {$index % $chain_count}]
    lset chains $k [concat [lindex $chains $k] [list $inst]]
    incr index
}

# No chain may end on the first stage of a synchronizer, whose input is a crossing.
foreach chain $chains {
    set last [lindex $chain end]
    if {[string match $::env(PLACE_SCAN_SYNC_FIRST) [$last getName]]} {
        error "chain ends on the synchronizer stage [$last getName]"
    }
}

# STITCH
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set k 0} {$k < $chain_count} {incr k} {
    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach inst [lindex $chains $k] {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable_net
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # The scan output was tied low in the RTL. The tie goes, and a buffer from the last flop
    # drives the port, so that its load stays off the functional net.
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            error "scan_out\[$k\] is driven by [$tie getName], not by a tie cell"
        }
        $iterm disconnect
        odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    set last_box [[lindex [lindex $chains $k] end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
}

# CLOCK GATE TEST ENABLE
# Synthesis ties the gates' test enable low. It joins scan_en here, so that every gated register
# shifts with its chain.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    $test_enable disconnect
    $test_enable connect $enable_net
}

# REPORT
set handle [open $::env(OUT)/reports/scan_chains.rpt w]
for {set k 0} {$k < $chain_count} {incr k} {
    puts $handle "chain $k flops [llength [lindex $chains $k]]"
}
close $handle
puts [exec cat $::env(OUT)/reports/scan_chains.rpt]
