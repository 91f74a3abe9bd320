# routing layers
# Sign-off's slow-corner extraction of this block per routed micron (run signoff-2), since repair runs at
# the slow corner. The fast corner reads these values about 27% high. Metal5 carries more than twice the
# platform's capacitance, and every layer about 0.44 ohm a micron, a sixth of the platform's Metal2.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 4.4E-04 -capacitance 1.71E-04
set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 1.83E-04
set_layer_rc -layer Metal4 -resistance 4.4E-04 -capacitance 1.73E-04
set_layer_rc -layer Metal5 -resistance 4.4E-04 -capacitance 2.10E-04

# wires before routing
# Per micron of Steiner length. The capacitance is the median over all nets, the resistance that
# of nets over 100 um, on which the vias weigh less. Nets over 1 mm with pins on both sides of a macro row
# route through the channels between the macros at up to eight times their Steiner length and read
# about twice this capacitance. Only the global-route estimate sees them before extraction.
set_wire_rc -signal -resistance 1.6E-03 -capacitance 1.83E-04
set_wire_rc -clock -resistance 2.6E-03 -capacitance 1.49E-04

# vias
# Sign-off reads each cut at the technology's 20 ohm, ten times the platform's value.
set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
