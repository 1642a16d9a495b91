# Wire resistance and capacitance for estimates

# Routing layers M2 to M7, measured on extraction of this block's routed signal
# nets (kohm and fF per um). Each value is the layer's share of the extracted
# capacitance or resistance, taken from the change when that layer's rules are
# raised, over the layer's routed length.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 2.90E-02 -capacitance 2.172E-01
set_layer_rc -layer M3 -resistance 3.10E-02 -capacitance 1.620E-01
set_layer_rc -layer M4 -resistance 1.80E-02 -capacitance 1.829E-01
set_layer_rc -layer M5 -resistance 1.89E-02 -capacitance 1.668E-01
set_layer_rc -layer M6 -resistance 1.19E-02 -capacitance 1.718E-01
set_layer_rc -layer M7 -resistance 1.25E-02 -capacitance 1.485E-01

# Placement estimates: the mean of the layers by routed length, and M5 for the clock
set_wire_rc -signal -resistance 2.17E-02 -capacitance 1.765E-01
set_wire_rc -clock -resistance 1.89E-02 -capacitance 1.668E-01

# Vias, as the kit gives them
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
