# Wire parasitics for the flow's estimates, tied to sign-off's extraction
# The platform's per-layer values read 10 to 14% below what sign-off extracts
# from the routed route-1 database (median over 40,000 nets, every size
# class), so the layer capacitances are raised by 15%. Sign-off also counts
# 20 ohm for each cut of Via1 to Via4, ten times the platform's value.
#
# The platform gives Metal5 half the capacitance of the layers below, but on
# route-3 a fit over 36,000 routed nets extracts it at 0.196 fF/um, as much
# as Metal4. Long nets that the global router takes over the macros were
# read at half their load, so Metal5 gets Metal2's value.
set rc_scale 1.15
foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 1.69121E-04
} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $rc_scale}]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $rc_scale}]
set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $rc_scale}]

foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-2
}
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
