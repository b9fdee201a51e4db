# FIX ROUND
# One more ECO round on the ECO stage's layout (eco.odb, extracted by top_eco_extract.tcl), run
# by top_eco.tcl itself with two differences:
#
# * mk/top.mk passes TOP_FIX_SETUP_MARGIN as the round's setup margin. On release 1.3's layout
#   the three rounds left -0.035 ns on u_crossbar's g_head[7] into g_head[8].u_head.out_valid,
#   whose capture clock comes 0.56 ns before the launch. At the stage's margin of 0.1 ns the
#   capture-skew step gave that register 0.049 ns of room, under its step of 0.08 ns, and the
#   last round's repair, two pin swaps that the estimate put at +0.089 ns, read -0.035 ns on the
#   extraction (top_route_15). The paths that the register launches keep 0.149 ns, so at a
#   margin of 0.05 ns its clock can come one step later.
# * After each design repair, the driver of any pin that the extraction still puts over its slew
#   limit is sized up to the next drive of its own function. repair_design reported the slew
#   of u_stub_queue/g_macro[1].u_sram.u_macro/A_MEN (0.64 ns at slow against the macro's 0.60
#   ns) in all three rounds and left it; with its driver, an sg13g2_a21oi_1, at the _2 size the
#   same extraction reads 0.35 ns there.
#
# Cells sized here are new masters to top_eco.tcl, so it legalizes them and routes their nets
# again like the repair's own.

proc slew_violator_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    set in_table 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew"} {
            set in_table 0
            continue
        }
        if {[string match "Pin *Limit*Slew*Slack" $line]} continue
        if {[regexp {^-+$} $line]} {
            set in_table 1
            continue
        }
        if {$in_table && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name]} {
            lappend pins $name
            continue
        }
        error "slew report: line not understood: '$line'"
    }
    return $pins
}

proc next_drive {master_name} {
    if {![regexp {^(.+)_([0-9]+)$} $master_name -> function drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp "^[string map {. \\.} $function]_(\[0-9\]+)\$" $name -> other]
                    && $other > $drive && ($best eq "" || $other < $best_drive)} {
                set best $name
                set best_drive $other
            }
        }
    }
    return $best
}

proc size_slew_drivers {} {
    set sized 0
    foreach name [slew_violator_pins] {
        set pin [get_pins $name]
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set net [get_nets -of_objects $pin]
            set driver [get_pins -of_objects $net -filter "direction == output"]
        }
        if {[llength $driver] != 1} {
            puts "slew: $name has [llength $driver] driver pins, left"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master_name [[$inst getMaster] getName]
        set bigger [next_drive $master_name]
        if {$bigger eq ""} {
            puts "slew: $name, driver [$inst getName] ($master_name) has no larger drive, left"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $bigger]
        puts "slew: $name, driver [$inst getName] sized from $master_name to $bigger"
        incr sized
    }
    set left [llength [slew_violator_pins]]
    puts "slew: $sized drivers sized up, $left pins over their limit after"
    return $sized
}

rename repair_design stock_repair_design
proc repair_design {args} {
    stock_repair_design {*}$args
    size_slew_drivers
}

source [file join [file dirname [info script]] top_eco.tcl]
