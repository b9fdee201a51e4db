set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FLAT FAIL $message"
}

# Runs a command and fails on any warning or error that it prints.
proc quiet {what command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$status} {
        fail "$what: $result"
    } elseif {[regexp -line {^(Warning|Error)\y.*$} $messages line]} {
        fail "$what: $line"
    }
    return [expr {!$status}]
}

proc readable {path} {
    if {$path eq "" || ![file readable $path]} {
        fail "cannot read [expr {$path eq "" ? "an unnamed file" : $path}]"
        return 0
    }
    return 1
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# link_clk has no common period with the other clocks, and its crossings are bounded by
# set_max_delay, so the warning that every path search repeats about it is kept out of the log.
suppress_msg 1010

# LIBRARIES
# One mode and corner a session, with the kit's Liberty of that corner for cells and macros.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib]
puts "FLAT mode $mode, corner $cell_corner"
foreach library $libraries {
    if {[readable $library]} {
        quiet "read_liberty $library" [list read_liberty $library]
    }
}

# NETLISTS
# The partition is read as a netlist, never as its Liberty view, so each copy is timed flat.
set top $::env(FLAT_TOP)
set block [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
set netlists [list $::env(FLAT_TOP_NETLIST)]
if {$block ne ""} {
    lappend netlists $::env(FLAT_BLOCK_NETLIST)
}
foreach netlist $netlists {
    if {[readable $netlist]} {
        quiet "read_verilog $netlist" [list read_verilog $netlist]
    }
}
if {![quiet "link_design $top" [list link_design $top]]} {
    puts "FLAT FAIL ([llength $failures])"
    exit 1
}

set unlinked {}
set copies {}
set leaves 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        if {$block ne "" && [get_property $cell ref_name] eq $block} {
            lappend copies [get_full_name $cell]
        }
    } elseif {[get_property $cell liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $cell]
    } else {
        incr leaves
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] cells have no Liberty cell, [lindex $unlinked 0] among them"
}
if {$block ne "" && ![llength $copies]} {
    fail "$top holds no instance of $block"
}
puts "FLAT $leaves cells, [llength $copies] copies of [expr {$block eq "" ? "no block" : $block}]"

# PARASITICS
# Each copy gets the block's own extraction under its instance path.
set top_spef $::env(FLAT_TOP_SPEF)
if {[readable $top_spef]} {
    quiet "read_spef $top_spef" [list read_spef $top_spef]
}
foreach copy $copies {
    if {[readable $::env(FLAT_BLOCK_SPEF)]} {
        quiet "read_spef -path $copy" [list read_spef -path $copy $::env(FLAT_BLOCK_SPEF)]
    }
}

# CONSTRAINTS
# The SDC places the port budgets at the mean arrival of the built tree. Its set_load is only
# timed once the top's SPEF is read again, so the top's extraction is read a second time, and
# each copy's after it: read before the top's, a copy's nets across its edge lost their inner
# part, and 1804 drivers read as partly unannotated (flat_timing_2).
set ::clock_tree_built 1
if {[readable $::env(FLAT_SDC)]} {
    quiet "read_sdc $::env(FLAT_SDC)" [list read_sdc $::env(FLAT_SDC)]
}
set_propagated_clock [all_clocks]
if {[file readable $top_spef]} {
    quiet "read_spef $top_spef again" [list read_spef $top_spef]
}
foreach copy $copies {
    if {[readable $::env(FLAT_BLOCK_SPEF)]} {
        quiet "read_spef -path $copy again" [list read_spef -path $copy $::env(FLAT_BLOCK_SPEF)]
    }
}

# ANNOTATION
# A driver whose net reaches no other pin (a tie cell's spare output, a dummy clock load, an unused
# macro output) has nothing to annotate. Every other unannotated driver fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counted 0
set loaded {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $name -> count kind]} {
        incr counted
        if {$kind eq "partially unannotated" && $count} {
            fail "$count partially unannotated drivers"
        }
        continue
    }
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fail "report_parasitic_annotation names $name, which is no pin"
        continue
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set others 0
    set net_pins [$net pin_iterator]
    while {[$net_pins has_next]} {
        if {[$net_pins next] ne $pin} {
            incr others
        }
    }
    $net_pins finish
    if {$others} {
        lappend loaded $name
    }
}
if {$counted != 2} {
    fail "report_parasitic_annotation gives no count of unannotated drivers"
}
if {[llength $loaded]} {
    fail "loaded nets without parasitics: [llength $loaded], the first driven by [lindex $loaded 0]"
}
puts "FLAT unannotated drivers with loads: [llength $loaded]"

# CONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose
set unchecked [string trim [sta::redirect_string_end]]
if {$unchecked ne ""} {
    puts [string range $unchecked 0 2000]
    fail "check_setup is not clean"
}

# SLACK BY CLOCK PAIR
puts [format "FLAT %-12s %-12s %9s %9s" launch capture setup hold]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach launch $clocks {
    foreach capture $clocks {
        set row {}
        foreach side {max min} {
            set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                lappend row -
                continue
            }
            # The raw slack is judged, since a miss under half a picosecond rounds to -0.000.
            set slack [[lindex $ends 0] slack]
            lappend row [ns $slack]
            if {$slack < 0} {
                fail "[dict get {max setup min hold} $side] slack [ns $slack] ns from $launch to $capture"
            }
        }
        if {$row ne {- -}} {
            puts [format "FLAT %-12s %-12s %9s %9s" $launch $capture {*}$row]
        }
    }
}

# PATHS ACROSS THE PARTITION EDGE
if {[llength $copies]} {
    puts [format "FLAT %-32s %9s %9s" "across the edge of" setup hold]
}
foreach copy $copies {
    foreach direction {input output} {
        set pins [get_pins -of_objects [get_cells $copy] -filter "direction == $direction"]
        set row {}
        foreach side {max min} {
            set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
            if {[llength $ends]} {
                lappend row [ns [[lindex $ends 0] slack]]
            } else {
                lappend row -
            }
        }
        puts [format "FLAT %-32s %9s %9s" "$copy [dict get {input in output out} $direction]" {*}$row]
    }
}

# WORST PATHS
file mkdir $::env(FLAT_REPORTS)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $::env(FLAT_REPORTS)/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $::env(FLAT_REPORTS)/hold_${mode}_$corner.rpt
set worst [dict create setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]]
puts "FLAT worst setup [ns [dict get $worst setup]] ns, hold [ns [dict get $worst hold]] ns"
dict for {side slack} $worst {
    if {$slack < 0 && [lsearch -glob $failures "$side slack *"] < 0} {
        fail "$side slack [ns $slack] ns outside the clock pairs"
    }
}

# VERDICT
if {[llength $failures]} {
    puts "FLAT FAIL ([llength $failures])"
    exit 1
}
puts "FLAT PASS"
