# SLOW-CORNER WIRES
# Sign-off extracts the slow corner with 12% more capacitance than nominal. Estimates from the clock
# tree on use the same, so that repair sees the wire load that sign-off will time.
set capacitance_scale 1.12

foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $capacitance_scale}]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $capacitance_scale}]
set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $capacitance_scale}]

foreach {via resistance} {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3} {
    set_layer_rc -via $via -resistance $resistance
}
