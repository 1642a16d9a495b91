# Fault: layer values that are off extraction

# The flow's values with M4 capacitance a third higher and M6 resistance halved
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.29E-02 -capacitance 2.168E-01
set_layer_rc -layer M3 -resistance 3.32E-02 -capacitance 1.415E-01
set_layer_rc -layer M4 -resistance 1.71E-02 -capacitance 2.499E-01
set_layer_rc -layer M5 -resistance 1.80E-02 -capacitance 1.567E-01
set_layer_rc -layer M6 -resistance 5.45E-03 -capacitance 1.576E-01
set_layer_rc -layer M7 -resistance 1.06E-02 -capacitance 1.266E-01
