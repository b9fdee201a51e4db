# SETTINGS
source [file join [file dirname [info script]] check_common.tcl]
read_settings
set judged_patterns [setting TOP_PLACE_PIN_REACH_PORTS]
set reach_limit [setting TOP_CTS_PIN_REACH]
set left_patterns [setting TOP_FLOORPLAN_LEFT_PINS]

open_report $::env(PIN_REPORT)

# DATABASE
read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
say "pin reach of $::env(TOP_CHECK_DB), limit $reach_limit um on $judged_patterns"
proc um {value} {
    expr {double($value) / $::units}
}

# FIRST CELLS
# An input's first cell is its nearest standard-cell load and an output's is its driver, measured
# from the pin's centre to the cell's pin, or to the cell's origin where the pin has no shape.
set ports {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set group other
    if {[string match stub_* $name]} {
        set group stub
    } elseif {[string match link_* $name]} {
        set group link
    } else {
        foreach pattern $left_patterns {
            if {[string match $pattern $name]} {
                set group left
            }
        }
    }
    set judged 0
    foreach pattern $judged_patterns {
        if {[string match $pattern $name]} {
            set judged 1
        }
    }

    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] placed pin_x pin_y
    if {!$placed} {
        fail "port $name is unplaced"
        continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set best ""
    set cell ""
    set macro_pins 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                incr macro_pins
                continue
            }
            if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] shaped x y
            if {!$shaped} {
                lassign [$inst getLocation] x y
            }
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set cell "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$best ne ""} {
        set kind cell
    } elseif {$macro_pins} {
        set kind macro
    } else {
        set kind open
    }
    dict set ports $name [list $group $judged $kind [expr {$best eq "" ? "" : [um $best]}] $cell \
        [string tolower [$bterm getIoType]]]
}

# PORTS
# Every port goes to the report only, and its failures and the summary also to the log.
foreach pattern $judged_patterns {
    if {![llength [lsearch -all -glob [dict keys $ports] $pattern]]} {
        fail "TOP_PLACE_PIN_REACH_PORTS pattern $pattern matches no port"
    }
}
puts $report_file [format "%-22s %-6s %-7s %-6s %10s  %s" port group dir judged reach_um "first cell"]
dict for {name entry} $ports {
    lassign $entry group judged kind reach cell direction
    switch $kind {
        cell { set line [format "%-22s %-6s %-7s %-6s %10.2f  %s" $name $group $direction \
            [expr {$judged ? "yes" : "no"}] $reach $cell] }
        macro { set line [format "%-22s %-6s %-7s %-6s %10s  %s" $name $group $direction no - \
            "partition or macro pins only"] }
        open { set line [format "%-22s %-6s %-7s %-6s %10s  %s" $name $group $direction \
            [expr {$judged ? "yes" : "no"}] - "no cell"] }
    }
    puts $report_file $line
    if {$judged && $kind eq "open"} {
        fail "port $name has no cell on its net"
    }
    if {$judged && $kind eq "cell" && $reach > $reach_limit} {
        fail [format "port %s reaches its first cell %s at %.2f um, beyond %s um" $name $cell $reach $reach_limit]
    }
}

# GROUPS
say ""
say [format "%-6s %6s %6s %6s %6s %10s  %s" group ports judged macro open worst_um "worst port"]
foreach group {stub link left other} {
    set count 0
    set judged_count 0
    set macro_count 0
    set open_count 0
    set worst ""
    set worst_port -
    dict for {name entry} $ports {
        lassign $entry port_group judged kind reach
        if {$port_group ne $group} continue
        incr count
        incr judged_count $judged
        if {$kind eq "macro"} {
            incr macro_count
        } elseif {$kind eq "open"} {
            incr open_count
        } elseif {$worst eq "" || $reach > $worst} {
            set worst $reach
            set worst_port $name
        }
    }
    if {!$count && $group eq "other"} continue
    say [format "%-6s %6d %6d %6d %6d %10s  %s" $group $count $judged_count $macro_count $open_count \
        [expr {$worst eq "" ? "-" : [format %.2f $worst]}] $worst_port]
}

# VERDICT
verdict
