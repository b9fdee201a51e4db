# Stages from the clock tree on repair and judge the slow and fast corners together.
proc read_corners {} {
    define_corners slow fast
    read_liberty -corner slow $::env(CELL_LIB_SLOW)
    foreach lib $::env(MACRO_LIBS_SLOW) {
        read_liberty -corner slow $lib
    }
    read_liberty -corner fast $::env(CELL_LIB_FAST)
    foreach lib $::env(MACRO_LIBS_FAST) {
        read_liberty -corner fast $lib
    }
}

proc load_built_tree {name} {
    read_corners
    read_db $::env(OUT)/$name.odb
    set ::clock_tree_built 1
    read_constraints
    free_scan_enable
}

# The flow times the scan enable as a port on clk, so that the shift paths get hold repair too.
# The sign-off modes hold it by case analysis.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] [expr {0.4 * $::env(CLOCK_PERIOD)}] [get_ports scan_en]
}

# The dead-cell mask meets the cluster's eta in the row select, and a hold buffer there lengthens
# the eta's setup path. Hold repair runs with the nets from in_eta into the mask's registers
# held, so that the mask's hold is fixed on the mask's own nets, ahead of the select.
proc eta_select_nets {} {
    set endpoints [get_fanout -from [get_ports cfg_dead_mask*] -endpoints_only -flat]
    set eta_cells {}
    foreach cell [get_fanout -from [get_ports in_eta*] -only_cells -flat] {
        dict set eta_cells $cell 1
    }
    set select_cells {}
    foreach cell [get_fanin -to $endpoints -only_cells -flat] {
        if {[dict exists $eta_cells $cell]} {
            lappend select_cells $cell
        }
    }
    set nets [get_nets in_eta*]
    if {[llength $select_cells] > 0} {
        set outputs [get_pins -of_objects $select_cells -filter "direction == output"]
        foreach net [get_nets -of_objects $outputs] {
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc repair_hold_off_eta_select {margin} {
    set nets [eta_select_nets]
    puts "hold repair holds [llength $nets] nets of the eta row select"
    set_dont_touch $nets
    repair_timing -hold -hold_margin $margin
    unset_dont_touch $nets
}
