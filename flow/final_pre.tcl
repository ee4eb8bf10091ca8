# Before the final report of ktf

# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis on the
# supply straps there. Give them the resistance of the extraction rules, and M7's
# capacitance per micron.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
