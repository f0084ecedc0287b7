# Resistance of the two upper metals, from the extraction rules, so that the
# drop analysis can run over the bump mesh.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
