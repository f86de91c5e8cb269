set_layer_rc -layer met2 -capacitance 1.87497e-04 -resistance 1.66468e-03
set_layer_rc -layer met3 -capacitance 2.39194e-04 -resistance 2.32242e-04
