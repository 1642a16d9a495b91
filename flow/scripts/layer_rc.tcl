# Wire resistance and capacitance for estimates

# Routing layers M2 to M7, measured on sign-off's extraction of this block's
# routed signal nets (kohm and fF per um). Each value is the layer's share of the extracted
# capacitance or resistance, taken from the change when that layer's rules are
# raised, over the layer's routed length.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.13E-02 -capacitance 1.777E-01
set_layer_rc -layer M3 -resistance 3.22E-02 -capacitance 1.499E-01
set_layer_rc -layer M4 -resistance 1.83E-02 -capacitance 1.726E-01
set_layer_rc -layer M5 -resistance 1.91E-02 -capacitance 1.549E-01
set_layer_rc -layer M6 -resistance 1.20E-02 -capacitance 1.625E-01
set_layer_rc -layer M7 -resistance 1.26E-02 -capacitance 1.408E-01

# Placement estimates: the mean of the layers by routed length, and M5 for the clock
set_wire_rc -signal -resistance 2.27E-02 -capacitance 1.617E-01
set_wire_rc -clock -resistance 1.91E-02 -capacitance 1.549E-01

# Vias, as the kit gives them
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
