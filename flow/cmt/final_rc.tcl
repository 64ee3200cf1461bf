# M8 and M9 resistance, from the extraction rules, in ohm per square
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
