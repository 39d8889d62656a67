# M8 and M9 resistance
# The platform gives the top layers none, and the power grid analysis stops on them (PSM-0021). These are the
# extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
