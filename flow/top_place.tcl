source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]

load_checkpoint pdn
set block [ord::get_db_block]

# ROUTING LAYERS
set_routing_layers -signal $::env(TOP_PLACE_SIGNAL_LAYERS)
foreach {layer adjustment} $::env(TOP_PLACE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# EARLY SRAM CLOCK
# The stub queue macros will be clocked about 0.8 ns ahead of the registers to clear their input
# hold, so placement already times their address and data stages against that clock.
set sram_cells [lmap inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION)} continue
    [$inst getMaster] getName
}]
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ [lindex $sram_cells 0]" *] \
    -filter "lib_pin_name == A_CLK"]
if {[llength $sram_clocks] != [llength $sram_cells]} {
    error "found [llength $sram_clocks] clock pins on [llength $sram_cells] stub queue macros"
}
set_clock_latency -$::env(TOP_PLACE_EARLY_SRAM_CLOCK) $sram_clocks

# GLOBAL PLACEMENT
# The global placer cannot take the floorplan's fences on the L die: it counts the notch as fixed
# area inside every region (GPL-0302, a negative target density) and diverges, and the
# legalizer then refuses the fenced cells (DPL-0017). The fences are kept free of other cells by
# blockages while the placer runs instead.
set blockages {}
foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    lappend blockages [odb::dbBlockage_create $block [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
}
global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
write_db $out/global.odb

# FENCES
# Each fenced unit is then spread evenly over its empty strip by the rank of each cell's x and y,
# which keeps the order that the placer gave it without its clusters, and legalized there.
source [file join [file dirname [info script]] top_fences.tcl]
foreach region [$block getRegions] {
    set members [fence_members [dict get $fence_units [$region getName]]]
    set fence [lindex [$region getBoundaries] 0]
    set widest 0
    set tallest 0
    foreach inst $members {
        set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
        set tallest [expr {max($tallest, [[$inst getMaster] getHeight])}]
    }
    set count [llength $members]
    set span_x [expr {[$fence xMax] - [$fence xMin] - $widest}]
    set span_y [expr {[$fence yMax] - [$fence yMin] - $tallest}]
    set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
    set by_y [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $members]
    set rank 0
    foreach inst $by_x {
        set new_x($inst) [expr {[$fence xMin] + round(($rank + 0.5) / $count * $span_x)}]
        incr rank
    }
    set rank 0
    foreach inst $by_y {
        $inst setLocation $new_x($inst) [expr {[$fence yMin] + round(($rank + 0.5) / $count * $span_y)}]
        incr rank
    }
    array unset new_x
}
detailed_placement

# SCAN CHAINS
source [file join [file dirname [info script]] top_scan_chains.tcl]
connect_supplies
detailed_placement

# SCAN ENABLE
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk [expr {0.4 * $::env(CLOCK_PERIOD)}] [get_ports scan_en]
relax_scan_enable

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# CHECKS
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/place.odb
