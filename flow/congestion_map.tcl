read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
proc um {value} {
    global units
    format %.3f [expr {double($value) / $units}]
}

# GCELL GRID
# Every global route leaves its congestion map in the database's GCell grid, one capacity and
# usage per GCell and routing layer, so the map is read back without routing again. The heatmap
# dump (gui::dump_heatmap) is no substitute, because without a running GUI it has no data.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(TOP_CHECK_DB) has no GCell grid, so it was not globally routed"
}

# GCELL EDGES
set die [$block getDieArea]
set x_edges [concat [$grid getGridX] [$die xMax]]
set y_edges [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $x_edges] - 1}]
set rows [expr {[llength $y_edges] - 1}]

# ROUTING LAYERS
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers $layer
    }
}

# CAPACITY AND USAGE
# Capacity is the raw track count of the GCell. The router books the layer adjustment, the power
# grid and every obstruction as usage, so a partition or the notch reads as full and an empty
# GCell on Metal3 reads about a third used. Layers without any capacity (Metal1, TopMetal1) are
# left out.
set csv [open $::env(CONGESTION_CSV) w]
puts $csv "x0,y0,x1,y1,layer,direction,capacity,usage"
set total_capacity 0
set total_overflow 0
foreach layer $layers {
    set name [$layer getName]
    set direction [string tolower [$layer getDirection]]
    set capacity_sum 0
    set usage_sum 0
    set overflow 0
    set overflow_cells 0
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [um [lindex $x_edges $column]]
        set x1 [um [lindex $x_edges $column+1]]
        for {set row 0} {$row < $rows} {incr row} {
            set capacity [$grid getCapacity $layer $column $row]
            set usage [$grid getUsage $layer $column $row]
            if {$capacity == 0 && $usage == 0} continue
            puts $csv "$x0,[um [lindex $y_edges $row]],$x1,[um [lindex $y_edges $row+1]],$name,$direction,[expr {int($capacity)}],[expr {int($usage)}]"
            set capacity_sum [expr {$capacity_sum + $capacity}]
            set usage_sum [expr {$usage_sum + $usage}]
            if {$usage > $capacity} {
                set overflow [expr {$overflow + $usage - $capacity}]
                incr overflow_cells
            }
        }
    }
    if {$capacity_sum == 0 && $usage_sum == 0} continue
    puts [format "%-10s %-10s capacity %9d usage %9d (%5.1f%%) overflow %4d in %4d GCells" $name $direction \
        [expr {int($capacity_sum)}] [expr {int($usage_sum)}] [expr {100.0 * $usage_sum / max($capacity_sum, 1)}] \
        [expr {int($overflow)}] $overflow_cells]
    set total_capacity [expr {$total_capacity + $capacity_sum}]
    set total_overflow [expr {$total_overflow + $overflow}]
}
close $csv
if {$total_capacity == 0} {
    error "the GCell grid of $::env(TOP_CHECK_DB) holds no routing capacity"
}
puts [format "%d x %d GCells, total overflow %d" $columns $rows [expr {int($total_overflow)}]]

# SHAPES
set shapes [open $::env(CONGESTION_SHAPES_CSV) w]
puts $shapes "kind,name,x0,y0,x1,y1"
set points [[$block getDieAreaPolygon] getPoints]
set count [$points size]
for {set index 0} {$index < $count} {incr index} {
    set start [$points get $index]
    set end [$points get [expr {($index + 1) % $count}]]
    if {[$start getX] == [$end getX] && [$start getY] == [$end getY]} continue
    puts $shapes "die,edge_$index,[um [$start getX]],[um [$start getY]],[um [$end getX]],[um [$end getY]]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set kind [expr {[$master getName] eq $::env(TOP_PARTITION) ? "partition" : "sram"}]
    set box [$inst getBBox]
    puts $shapes "$kind,[string map {\\ {}} [$inst getName]],[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $shapes "region,[$region getName],[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
    }
}
close $shapes
