source [file join [file dirname [info script]] common.tcl]

load_checkpoint floorplan
set block [ord::get_db_block]

# SUPPLY NETS
# VDDARRAY! feeds the bit cells, which run on the core supply here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the partition's supply pins. VDD lies at a quarter pitch from the
# die's left edge and VSS at three quarters, on a die (m + 1/2) pitches wide, so every
# orientation of the partition puts VDD and VSS straps on the same columns.
set pitch $::env(PDN_STRAP_PITCH)
set width $::env(PDN_STRAP_WIDTH)
set core_left [microns [[$block getCoreArea] xMin]]
set first_strap [expr {$pitch / 4.0 - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $first_strap \
    -spacing [expr {$pitch / 2.0 - $width}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# Metal5 straps cross the macros' upright Metal4 supply pins. VDD! covers only the 38.8 um of
# the macro next to its pin edge, so the VDD straps repeat at less than that, whichever way up
# the macro lies.
set macro_pitch $::env(PDN_MACRO_STRAP_PITCH)
set macro_width $::env(PDN_MACRO_STRAP_WIDTH)
set macro_cells [lsort -unique [lmap macro [macro_instances] {[$macro getMaster] getName}]]
define_pdn_grid -name macros -macro -cells $macro_cells -grid_over_boundary \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer Metal5 -width $macro_width -pitch $macro_pitch \
    -offset [expr {$macro_pitch / 4.0}] -spacing [expr {$macro_pitch / 2.0 - $macro_width}] \
    -starts_with POWER
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Every supply pin must be on its net and every macro must reach the straps. Cells are judged
# once they are legal, after placement.
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins are unconnected, [lindex $floating 0] among them"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/pdn.odb
