# SUPPLY LAYERS ABOVE M7
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis (PSM-0021).
# They take the sheet values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
