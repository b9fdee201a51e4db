source [file join [file dirname [info script]] common.tcl]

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
# The floorplan's fence regions stay empty here, because the global placer counts the notch as
# fixed area inside every region (GPL-0302, a negative target density) and then diverges.
global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven
write_db $out/global.odb

# FENCES
# Each fenced unit is mapped into its strip, keeping the relative order that the placer gave it,
# and the legalizer then holds it there.
source [file join [file dirname [info script]] top_fences.tcl]
foreach region [$block getRegions] {
    set members [fence_members [dict get $fence_units [$region getName]]]
    set group [odb::dbGroup_create $region [$region getName]]
    set fence [lindex [$region getBoundaries] 0]

    set left [$fence xMax]
    set right [$fence xMin]
    set bottom [$fence yMax]
    set top [$fence yMin]
    foreach inst $members {
        lassign [$inst getLocation] x y
        set left [expr {min($left, $x)}]
        set right [expr {max($right, $x)}]
        set bottom [expr {min($bottom, $y)}]
        set top [expr {max($top, $y)}]
    }
    set x_scale [expr {double([$fence xMax] - [$fence xMin] - [dbu 10]) / max($right - $left, 1)}]
    set y_scale [expr {double([$fence yMax] - [$fence yMin] - [dbu 10]) / max($top - $bottom, 1)}]
    foreach inst $members {
        lassign [$inst getLocation] x y
        $group addInst $inst
        $inst setLocation [expr {[$fence xMin] + round(($x - $left) * $x_scale)}] \
            [expr {[$fence yMin] + round(($y - $bottom) * $y_scale)}]
    }
}
detailed_placement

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
