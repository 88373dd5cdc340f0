# Top metal resistance

# The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021), so
# take the extraction rules' values for them.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
