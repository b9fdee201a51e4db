source [file join [file dirname [info script]] top_rc_fit.tcl]

# CALIBRATED WIRE RC
# The platform's estimates put 2 ohm on a via, where the kit's technology LEF and sign-off's
# extraction put 20 (Via1 to Via4), and they ran 0.35 ns of setup and up to 0.6 ns of clock
# latency away from sign-off on the routed top (rc_correlation_1). The layers and signal wires
# here take the values that flow/rc_fit.py fitted to sign-off's extraction, and the vias the
# kit's. Clock wires take the fitted capacitance and the resistance at which placement
# estimates gave extraction's register latency, because a routed clock net's 1.44 ohm/um put
# the estimate 0.43 ns late. Capacitance is scaled per corner as sign-off scales its
# extraction (max RC at slow, min RC at fast). The settings come from PREFIX_CAP_SCALE,
# PREFIX_SINGLE_CORNER and PREFIX_CLOCK_ESTIMATE_RES: TOP_RC at the top, ROUTE_RC in the partition.
proc set_calibrated_rc {{prefix TOP_RC}} {
    set scales [dict create {*}$::env(${prefix}_CAP_SCALE)]
    foreach {via ohms} [list Via1 $::rc_fit_via_ohms Via2 $::rc_fit_via_ohms Via3 $::rc_fit_via_ohms \
                           Via4 $::rc_fit_via_ohms TopVia1 4.0 TopVia2 2.2] {
        set_layer_rc -via $via -resistance [expr {$ohms / 1e3}]
    }
    if {[sta::find_scene slow] eq "NULL"} {
        set corners [list {} [dict get $scales $::env(${prefix}_SINGLE_CORNER)]]
    } else {
        set corners {}
        foreach corner {slow fast} {
            lappend corners [list -corner $corner] [dict get $scales $corner]
        }
    }
    foreach {option scale} $corners {
        dict for {layer values} $::rc_fit_layers {
            lassign $values resistance capacitance
            set_layer_rc {*}$option -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}]
        }
        lassign $::rc_fit_clock resistance capacitance
        set_wire_rc {*}$option -clock -resistance [expr {$::env(${prefix}_CLOCK_ESTIMATE_RES) / 1e3}] \
            -capacitance [expr {$scale * $capacitance}]
        lassign $::rc_fit_signal resistance capacitance
        set_wire_rc {*}$option -signal -resistance $resistance -capacitance [expr {$scale * $capacitance}]
    }
}
