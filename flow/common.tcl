set out $::env(OUT)
set reports $out/reports
file mkdir $reports

proc read_libraries {} {
    read_liberty $::env(CELL_LIB_SLOW)
    foreach lib $::env(MACRO_LIBS_SLOW) {
        read_liberty $lib
    }
}

proc load_checkpoint {name} {
    read_libraries
    read_db $::env(OUT)/$name.odb
    read_constraints
}

# A stage stops on any warning while the SDC is read, such as a pattern that matches nothing.
proc read_constraints {} {
    utl::redirectStringBegin
    read_sdc $::env(SDC_FUNC)
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {[regexp {WARNING STA-\d+[^\n]*} $messages warning]} {
        error "$::env(SDC_FUNC): $warning"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# A stage stops on an unconstrained endpoint, an unclocked register or a loop. The scan inputs
# of the swapped flops (SCD, SCE) stay open until the chains are stitched, so those lines are
# let pass, as long as their count matches the open scan pins in the database.
proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose
    set messages [utl::redirectStringEnd]
    set open_scan_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin_name {SCD SCE} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
                incr open_scan_pins
            }
        }
    }
    set scan_lines 0
    set kept {}
    foreach line [split $messages "\n"] {
        set name [string trim $line]
        if {[regexp {/(SCD|SCE)$} $name]} {
            incr scan_lines
        } elseif {$name ne "" && ![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
            lappend kept $line
        }
    }
    if {$scan_lines != $open_scan_pins} {
        lappend kept "$scan_lines scan pins are unconstrained, of which $open_scan_pins are open"
    }
    if {[llength $kept]} {
        puts [join $kept "\n"]
        error "check_setup is not clean"
    }
}

proc tie_pin {cell port} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    return $library/$cell/$port
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The clock tree will drive every SRAM clock pin about 0.8 ns ahead of the registers to clear the
# macros' input hold, so placement already times the read and address stages against it.
proc apply_early_sram_clock {} {
    set pins {}
    foreach macro [macro_instances] {
        lappend pins [get_pins -of_objects [get_cells [$macro getName]] -filter "lib_pin_name == A_CLK"]
    }
    set_clock_latency -$::env(PLACE_EARLY_SRAM_CLOCK) $pins
}

# The flip-flops that capture a macro's read data, found by walking forward through the
# bank-select logic.
proc capture_flops {macro} {
    set found {}
    set frontier {}
    foreach iterm [$macro getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    lappend found [$inst getName]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $found]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
