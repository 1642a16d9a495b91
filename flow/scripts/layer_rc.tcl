# Wire resistance and capacitance for estimates

# Routing layers M2 to M7, fitted to extraction of this block's routed signal
# nets in two rounds (kohm and fF per um). The kit's own values were 8 to 45%
# off on them.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.29E-02 -capacitance 2.168E-01
set_layer_rc -layer M3 -resistance 3.32E-02 -capacitance 1.415E-01
set_layer_rc -layer M4 -resistance 1.71E-02 -capacitance 1.874E-01
set_layer_rc -layer M5 -resistance 1.80E-02 -capacitance 1.567E-01
set_layer_rc -layer M6 -resistance 1.09E-02 -capacitance 1.576E-01
set_layer_rc -layer M7 -resistance 1.06E-02 -capacitance 1.266E-01

# Placement estimates: the mean of the layers by routed length, and M5 for the clock
set_wire_rc -signal -resistance 2.20E-02 -capacitance 1.65E-01
set_wire_rc -clock -resistance 1.80E-02 -capacitance 1.567E-01

# Vias, as the kit gives them
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
