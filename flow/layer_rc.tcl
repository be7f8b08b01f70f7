# The platform leaves M8 and M9 without resistance, which stops the grid analysis. The values
# are those of the extraction rules, and the capacitance is taken from M7, since no signal
# uses these layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
