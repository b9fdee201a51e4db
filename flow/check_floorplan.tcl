source [file join [file dirname [info script]] common.tcl]

# SETTINGS
# The settings file is read as given, so that a copy can be judged against the same database.
set settings {}
set handle [open $::env(SETTINGS_FILE)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([A-Z_]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "$::env(SETTINGS_FILE) has no $name"
    }
    return [dict get $settings $name]
}

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# TARGETS OF THE SETTINGS
if {[setting FLOORPLAN_UTILIZATION] != 52} {
    fail "FLOORPLAN_UTILIZATION is [setting FLOORPLAN_UTILIZATION], not the 52% start"
}
set metal_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top_signal_layer [lindex [split [setting PLACE_SIGNAL_LAYERS] -] end]
if {[lsearch $metal_order $top_signal_layer] < 0 || [lsearch $metal_order $top_signal_layer] > 4} {
    fail "PLACE_SIGNAL_LAYERS reaches $top_signal_layer, above Metal5"
}
if {[lsearch $metal_order [setting FLOORPLAN_PIN_LAYER]] > 4} {
    fail "FLOORPLAN_PIN_LAYER [setting FLOORPLAN_PIN_LAYER] lies above Metal5"
}

# UTILIZATION AT THE FLOORPLAN
# The start is judged on the floorplan database, held apart from the placed one.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $out/floorplan.odb
set start_block [[$start_db getChip] getBlock]
set units [$start_block getDbUnitsPerMicron]
set core [$start_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set start_utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization at the floorplan %.2f%%, cells and macros over the core" $start_utilization]
if {abs($start_utilization - [setting FLOORPLAN_UTILIZATION]) > 0.5} {
    fail [format "the floorplan starts at %.2f%% utilization, not %s%%" $start_utilization [setting FLOORPLAN_UTILIZATION]]
}

# PLACED DATABASE
read_libraries
read_db $out/place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set macros [macro_instances]

# MACRO COLUMN
# The macros stand in one column, as two pairs. In each pair the lower macro is MX and the
# upper one R0, so both pin edges face the channel between them.
if {[llength $macros] != 4} {
    fail "[llength $macros] macros, not four"
}
set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
set column_x [lsort -unique [lmap macro $column {[$macro getBBox] xMin}]]
if {[llength $column_x] != 1} {
    fail "the macros do not stand in one column"
}
set channels {}
foreach {lower upper} $column {
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
        fail "pair [$lower getName], [$upper getName] lies [$lower getOrient], [$upper getOrient], not MX under R0"
        continue
    }
    if {[lsort [capture_flops $lower]] ne [lsort [capture_flops $upper]] || ![llength [capture_flops $lower]]} {
        fail "[$lower getName] and [$upper getName] share no capture registers, so they are no pair"
    }
    lappend channels [list [[$lower getBBox] yMax] [[$upper getBBox] yMin] [capture_flops $lower]]
}

# CAPTURE REGISTERS
foreach channel $channels {
    lassign $channel bottom top flops
    set outside 0
    foreach name $flops {
        set box [[$block findInst $name] getBBox]
        if {[$box yMin] < $bottom || [$box yMax] > $top} {
            incr outside
        }
    }
    if {$outside} {
        fail "$outside of [llength $flops] capture registers lie outside their channel"
    }
}

# KEEP-OUTS
set halo [dbu [setting FLOORPLAN_HALO]]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells lie inside a macro's keep-out"
}

# PIN EDGE
set edge [setting FLOORPLAN_PIN_EDGE]
set off_edge {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        switch $edge {
            top    { set on [expr {[$box yMax] == [$die yMax]}] }
            bottom { set on [expr {[$box yMin] == [$die yMin]}] }
            left   { set on [expr {[$box xMin] == [$die xMin]}] }
            right  { set on [expr {[$box xMax] == [$die xMax]}] }
            default { error "FLOORPLAN_PIN_EDGE $edge is no edge" }
        }
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        if {!$on} {
            lappend off_edge [$bterm getName]
        }
        if {[lsearch $metal_order [$layer getName]] > 4} {
            fail "pin [$bterm getName] lies on [$layer getName], above Metal5"
        }
    }
}
if {[llength $off_edge]} {
    fail "[llength $off_edge] pins are not on the $edge edge, [lindex $off_edge 0] among them"
}

# SUPPLY PINS
foreach name {VDD VSS} {
    set layers [lsort -unique [lmap bpin [[$block findBTerm $name] getBPins] {[[lindex [$bpin getBoxes] 0] getTechLayer] getName}]]
    if {$layers ne "TopMetal1"} {
        fail "$name pins lie on $layers, not TopMetal1"
    }
}

# SCAN FLOPS
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm GATE] ne "NULL"} continue
    incr flops
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        lappend plain [$inst getName]
    }
}
puts "$flops flip-flops, [expr {$flops - [llength $plain]}] of them scan flops"
if {[llength $plain] || !$flops} {
    fail "[llength $plain] flip-flops are no scan flops"
}

# SCAN CHAINS
# Each chain is traced from scan_in[k] to scan_out[k] through the buffers that repair may have
# put on the way. Any other cell on a chain, a fork or a loop fails.
proc reached_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

set chain_count [setting FLOORPLAN_SCAN_CHAINS]
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {$scan_ports != $chain_count} {
    fail "FLOORPLAN_SCAN_CHAINS is $chain_count, but the partition has $scan_ports scan inputs"
}
set on_chain [dict create]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set last ""
    while 1 {
        set loads [reached_loads $net]
        set next {}
        set ends 0
        foreach load $loads {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$k\]"} {
                    set ends 1
                } elseif {[string match scan_out* [$load getName]]} {
                    fail "chain $k reaches [$load getName]"
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                lappend next [$load getInst]
            }
        }
        if {$ends && ![llength $next]} break
        if {[llength $next] != 1 || $ends} {
            fail "chain $k forks or stops after $length flops, at [expr {$last eq "" ? "scan_in\[$k\]" : [$last getName]}]"
            break
        }
        set last [lindex $next 0]
        if {[dict exists $on_chain [$last getName]]} {
            fail "[$last getName] lies on chain $k and on chain [dict get $on_chain [$last getName]]"
            break
        }
        dict set on_chain [$last getName] $k
        incr length
        set net [[$last findITerm Q] getNet]
    }
    lappend lengths $length
    puts "scan chain $k: $length flops"
    if {$last ne "" && [string match [setting PLACE_SCAN_SYNC_FIRST] [$last getName]]} {
        fail "chain $k ends on the synchronizer stage [$last getName]"
    }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "the chains are not balanced: $lengths flops"
}

# Every scan flop lies on one chain, and every scan enable, the clock gates' too, hangs on scan_en.
set enabled [dict create]
foreach load [reached_loads [[$block findBTerm scan_en] getNet]] {
    if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
        dict set enabled [[$load getInst] getName] 1
    }
}
set off_chain 0
set off_enable 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL"} continue
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
        incr off_chain
    }
    if {![dict exists $enabled [$inst getName]]} {
        incr off_enable
    }
}
if {$off_chain} {
    fail "$off_chain scan flops lie on no chain"
}
if {$off_enable} {
    fail "$off_enable scan enables are not driven from scan_en"
}

# PLACED UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "utilization after placement %.2f%%" [expr {100.0 * $used / $core_area}]]

# VERDICT
if {[llength $failures]} {
    puts "CHECK FAIL ([llength $failures])"
    exit 1
}
puts "CHECK PASS"
