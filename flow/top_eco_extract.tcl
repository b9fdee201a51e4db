source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] top_rc.tcl]

# PARASITICS
# The kit's rules with the kit's via resistance, which set_calibrated_rc puts in the database,
# give sign-off's extraction to the picosecond (rc_correlation_1). This session is thrown away,
# because extraction rewrites the wires and drops the router's patches, and the detailed router
# then read 870,704 violations on the first ECO of the routed top (top_eco_1). Each round of the
# ECO stage extracts its own source database, ECO_SOURCE.
load_built_tree $::env(ECO_SOURCE)
set_calibrated_rc
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/eco_nominal.spef
