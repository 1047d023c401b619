# M8 AND M9
# The platform gives the mesh layers no resistance, and the flow's drop
# analysis stops on them: they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
