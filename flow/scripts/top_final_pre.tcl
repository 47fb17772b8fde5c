# M8 AND M9
# The platform gives the top two layers no resistance, which stops the drop
# analysis of the final report. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
