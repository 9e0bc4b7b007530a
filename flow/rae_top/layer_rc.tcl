# M8 and M9 carry only the power mesh, and the platform gives them no resistance, which stops
# the power analysis of the final report. Their values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
