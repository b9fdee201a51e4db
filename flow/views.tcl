source [file join [file dirname [info script]] common.tcl]

# One corner a session, because with several loaded every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEWS_CORNER)
set source $::env(VIEWS_SOURCE)
set views $out/views
file mkdir $views
foreach name [dict get {slow {CELL_LIB_SLOW MACRO_LIBS_SLOW} typ {CELL_LIB_TYP MACRO_LIBS_TYP} fast {CELL_LIB_FAST MACRO_LIBS_FAST}} $corner] {
    foreach lib $::env($name) {
        read_liberty $lib
    }
}
read_db $out/$source.odb

# CONSTRAINTS
# The views come from the functional SDC without its driving cells, which write_timing_model
# would count into every arc and the top counts again.
set handle [open $::env(SDC_FUNC)]
set lines [split [read $handle] "\n"]
close $handle
set kept [lmap line $lines {
    expr {[string match set_driving_cell* [string trim $line]] ? [continue] : $line}
}]
if {[llength $kept] != [llength $lines] - 1} {
    error "$::env(SDC_FUNC) should set the driving cells in exactly one line"
}
set handle [open $views/view_$corner.sdc w]
puts $handle [join $kept "\n"]
close $handle

# PARASITICS AND CLOCKS
# A placed database has no tree yet, so its views keep the clock ideal and their arcs leave out
# the insertion delay that the tree will add.
if {$source eq "place"} {
    read_sdc $views/view_$corner.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    apply_early_sram_clock
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc $views/view_$corner.sdc
    set_propagated_clock [all_clocks]
    if {$source eq "final"} {
        read_spef $out/final_$corner.spef
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
}

# VIEWS
write_timing_model -library_name ncr_partition_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
puts "views of the $corner corner written from $source.odb"
