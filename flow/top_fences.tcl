# FENCED UNITS
# Instance names are matched with dots for hierarchy separators and without escapes.
set fence_units {
    edge_links {{^g_link\[[0-5]\]\.u_fifo\.}}
    floor_links {{^g_link\[([6-9]|1[01])\]\.u_fifo\.}}
}

proc fence_members {patterns} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {\\ {} / .} [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}
