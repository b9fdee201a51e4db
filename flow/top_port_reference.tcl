# PORT REFERENCE ON THE EXTRACTION
# The SDC's port delays count from the mean clock arrival at the registers: at_mean_arrival
# gives each port delay a -reference_pin, the register whose clock arrival lies nearest that
# mean, and it chooses that register when the SDC is read. load_built_tree reads the SDC from the
# routed database before any parasitics, so the choice was made on a tree without wire delay.
# On the extraction of the release 1.1 run's second ECO round, clk's chosen register
# (u_sorter/g_partition[1].list_entries[178]) came 0.46 ns after the mean, every input path
# read that much too late and every output path that much too early: the worst path, stub_ready
# into the stub queue's clock gate u_stub_queue/_1868_, read -0.313 ns, and -0.106 ns with the
# register chosen on the extraction; the total negative slack read -25.9 ns against -1.7 ns.
# The ECO rounds repaired those false misses and not the true ones (runs/top_eco_8.rst).
#
# read_port_reference reads the SDC again once the extraction is in, so that the choice is
# made on it, and then reads the extraction again, since the SDC also sets the port loads and a
# load set after the parasitics is timed wrongly until they are read again. It takes the
# corners and their SPEF files as a list of pairs.
proc read_port_reference {corner_spefs} {
    array unset ::clock_arrival::chosen
    read_constraints
    free_scan_enable
    relax_scan_enable
    set_calibrated_rc
    foreach {corner spef} $corner_spefs {
        read_spef -corner $corner $spef
    }
    foreach clock {clk link_clk s_axi_aclk} {
        set chosen [array names ::clock_arrival::chosen "$clock,*"]
        if {[llength $chosen] != 1} {
            error "read_port_reference: [llength $chosen] reference registers for $clock"
        }
        puts "port reference of $clock: [lindex [split [lindex $chosen 0] ,] 1],\
            mean arrival [format %.3f [mean_clock_arrival $clock slow]] ns at slow"
    }
}
