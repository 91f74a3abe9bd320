# Wire parasitics for the flow's estimates. The platform's layer values come from a correlation on small
# designs. The extraction rules give a Metal2 wire with neighbours at minimum spacing on both sides about
# 0.25 fF/um against the platform's 0.17, and sign-off's slow corner adds about 11%; a wire with free tracks
# beside it comes close to the platform's value. On this block, where buses run long and parallel,
# sign-off read about twice the estimated capacitance on such nets (run route-1). Every layer's
# capacitance is scaled by 1.5 here, between the two cases, signal and clock alike; the repair on
# extracted parasitics after routing takes the rest. Resistance and vias keep the platform's values.
set capacitance_scale 1.5
foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr { $capacitance * $capacitance_scale }]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr { 1.73072E-04 * $capacitance_scale }]
set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr { 1.44812E-04 * $capacitance_scale }]

set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
