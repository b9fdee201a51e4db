source [file join [file dirname [info script]] common.tcl]

load_checkpoint floorplan
set block [ord::get_db_block]

# SUPPLY NETS
# The partitions' supply pins are named like the cells', and VDDARRAY! of the stub queue macros
# runs on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP COLUMNS
# The top's TopMetal1 straps take the columns of the placed partitions' own straps, which the
# floorplan's channels keep on one pitch. The columns are read from partition 0.
proc strap_columns {inst net} {
    set columns {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne $net} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] eq "TopMetal1"} {
                lappend columns [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    return [lsort -real -unique $columns]
}

set partitions [lmap inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $::env(TOP_PARTITION)} continue
    set inst
}]
set first [lindex [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin] + [[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $partitions] 0]
set power_columns [strap_columns $first VDD]
set ground_columns [strap_columns $first VSS]
set pitch [expr {[lindex $power_columns 1] - [lindex $power_columns 0]}]
set spacing [expr {[lindex $ground_columns 0] - [lindex $power_columns 0]}]
if {abs($spacing - $pitch / 2.0) > 0.01} {
    error "the partition's VSS straps are not half a pitch to the right of its VDD straps"
}

set core_left [microns [[$block getCoreArea] xMin]]
set width $::env(TOP_PDN_STRAP_WIDTH)
set offset [expr {[lindex $power_columns 0] - $core_left}]
set offset [expr {$offset - floor($offset / $pitch) * $pitch}]

foreach partition $partitions {
    foreach column [strap_columns $partition VDD] {
        set phase [expr {fmod($column - $core_left - $offset, $pitch)}]
        if {$phase > 0.01 && $phase < $pitch - 0.01} {
            error "[$partition getName] has a VDD strap at $column um off the top's columns"
        }
    }
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(TOP_PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2.0 - $width}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# Metal5 straps cross the stub queue macros' upright Metal4 supply pins, as in the partition.
set sram_cells [lsort -unique [lmap inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION)} continue
    [$inst getMaster] getName
}]]
set macro_pitch $::env(TOP_PDN_MACRO_STRAP_PITCH)
set macro_width $::env(TOP_PDN_MACRO_STRAP_WIDTH)
define_pdn_grid -name sram -macro -cells $sram_cells -grid_over_boundary \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $macro_width -pitch $macro_pitch \
    -offset [expr {$macro_pitch / 4.0}] -spacing [expr {$macro_pitch / 2.0 - $macro_width}] \
    -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PARTITION JOINS
# pdngen stops its straps a spacing short of the partitions' obstructions, so a short TopMetal1
# piece joins each partition strap end to the top's strap in line with it.
set join [dbu $::env(TOP_PDN_JOIN)]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach partition $partitions {
    set outline [$partition getBBox]
    foreach iterm [$partition getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set wire [odb::dbSWire_create [$iterm getNet] ROUTED]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] ne "TopMetal1"} continue
            if {[$box yMax] == [$outline yMax]} {
                odb::dbSBox_create $wire $top_metal [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $join}] STRIPE
            } elseif {[$box yMin] == [$outline yMin]} {
                odb::dbSBox_create $wire $top_metal [$box xMin] [expr {[$box yMin] - $join}] [$box xMax] [$box yMin] STRIPE
            }
        }
    }
}

# CHECKS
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

set report [open $reports/pdn.rpt w]
puts $report [format "strap_pitch_um %.2f" $pitch]
puts $report [format "strap_offset_um %.2f" [expr {$offset + $core_left}]]
puts $report "partition_columns [llength $power_columns] VDD [llength $ground_columns] VSS"
close $report

write_db $out/pdn.odb
