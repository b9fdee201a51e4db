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
