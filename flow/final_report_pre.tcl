# TOP LAYER RESISTANCE
# The platform's RC file leaves M8 and M9 at zero, and the drop analysis stops on the supply straps there. The
# values are the extraction rules' sheet figures for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
