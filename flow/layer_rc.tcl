# ---------------------------------------------------------------------------
# layer_rc.tcl    wire and via resistance and capacitance for estimates
# ---------------------------------------------------------------------------

# The platform's values scaled by 1.15, and via cuts at sign-off's 20 ohm
# (4 and 2.2 ohm on the top vias). On r13's final database the platform's
# values read the 1,138 worst endpoints 0.147 ns more optimistic on average
# than sign-off's slow SPEF, 1.25 read them 0.138 ns more pessimistic (run
# r15). Metal1 carries no capacitance, as on the platform.

# Layers
set_layer_rc -layer Metal1  -resistance 9.82762E-03 -capacitance 1.00000E-10
set_layer_rc -layer Metal2  -resistance 2.91547E-03 -capacitance 1.94489E-04
set_layer_rc -layer Metal3  -resistance 1.77478E-03 -capacitance 2.10257E-04
set_layer_rc -layer Metal4  -resistance 7.26138E-04 -capacitance 1.91422E-04
set_layer_rc -layer Metal5  -resistance 7.86659E-04 -capacitance 9.86046E-05

# Estimates without a layer
set_wire_rc -signal -resistance 2.38348E-03 -capacitance 1.99033E-04
# Clock wires are estimated as the mean of Metal4 and Metal5, where they are
# routed, so that the tree is balanced for the wire it gets.
set_wire_rc -clock  -resistance 7.56399E-04 -capacitance 1.44814E-04

# Vias, in kohm a cut
set_layer_rc -via Via1    -resistance 2.0E-02
set_layer_rc -via Via2    -resistance 2.0E-02
set_layer_rc -via Via3    -resistance 2.0E-02
set_layer_rc -via Via4    -resistance 2.0E-02
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03
