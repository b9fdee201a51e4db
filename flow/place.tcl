source [file join [file dirname [info script]] common.tcl]

load_checkpoint pdn
set block [ord::get_db_block]

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5. The adjustments keep Metal2 free for pin access, which
# halved detailed routing at this size, and the placer's congestion estimate reads them too.
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS)
foreach {layer adjustment} $::env(PLACE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# EARLY SRAM CLOCK
apply_early_sram_clock

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement -verbose
report_worst_slack -max
report_tns

# CHECKS
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/place.odb
