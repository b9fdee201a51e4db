# The flow lets the scan enable switch, so that the shift paths get hold repair too, but bounds
# the enable itself by four core cycles, to every clock. Both sign-off modes hold it by case
# analysis, the tester holds it for whole 40 ns shift cycles, and its tree across the die
# missed a single cycle by 7.8 ns, which setup repair then chased on 11,500 pins.
proc relax_scan_enable {} {
    set_max_delay [expr {4 * $::env(CLOCK_PERIOD)}] -from [get_ports scan_en]
}

# Supply pins of new cells are joined in the order of the cells' database ids, so that the
# order of a supply net's pins cannot hang on memory addresses (runs/repeat_1.rst).
proc connect_supplies {} {
    set block [ord::get_db_block]
    set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} continue
            set type [[$iterm getMTerm] getSigType]
            if {![dict exists $supplies $type]} continue
            $iterm connect [dict get $supplies $type]
            $iterm setSpecial
        }
    }
}
