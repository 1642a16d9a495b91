# Fault: layer values that are off extraction

# The flow's values with M4 capacitance a third higher and M6 resistance halved
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 2.90E-02 -capacitance 2.172E-01
set_layer_rc -layer M3 -resistance 3.10E-02 -capacitance 1.620E-01
set_layer_rc -layer M4 -resistance 1.80E-02 -capacitance 2.439E-01
set_layer_rc -layer M5 -resistance 1.89E-02 -capacitance 1.668E-01
set_layer_rc -layer M6 -resistance 5.95E-03 -capacitance 1.718E-01
set_layer_rc -layer M7 -resistance 1.25E-02 -capacitance 1.485E-01
